Reproducible synthesis
======================

Runs of ``make`` from an empty build folder at the same commit did not build the same layout.
Route-03's record already noted that a first build at commit fe9f3f2 had moved 96 cells out of
the placement fences where route-03 moved 97, with a different clock trim after the tree. This
record gives the cause and the change in commit a269a32.

What was run
------------

At commit 8668d20, in three clean checkouts with empty build folders (run route-05 in one, and
two scratch builds), on 2026-12-22:

=============================  ===============================  ======================
Build                          md5 of 1_synth.v                 cells moved out of
                                                                the fences (5_place)
=============================  ===============================  ======================
route-05                       ccca382e...                      102
scratch build 1                75d63146...                      99
scratch build 2                db01293e...                      not placed
=============================  ===============================  ======================

The three netlists have the same cell counts by type (52,525 cells), and differ in the names
and order of their cells and nets. Placement itself repeats: scratch build 1's placement stage
run again on route-05's ``4_grid.odb`` wrote a ``5_place.odb`` with route-05's md5 and its 102
moved cells.

Cause
-----

The synthesis script (flow/synth.tcl) was run with a ``write_rtlil`` after each step, twice,
once with a 5,000-character environment variable added. The files are equal up to the end of
``synth -run fine:check`` and differ from the first ``splitnets`` on. There they hold the same
lines in a different order (the sorted lines are equal): ``splitnets`` keeps the wires it
splits in a ``std::map`` keyed by the wire's address and adds the new wires in that order, and
the addresses follow the process's memory layout, which the environment shifts. Every later
pass, ABC among them, follows the order of the wires, and the enumerated names of the netlist
follow in turn. With address randomization turned off (``setarch -R``) two runs in the same
environment gave the same netlist, and a run with another environment a different one, so
that is no remedy.

Change
------

Each ``splitnets`` in flow/synth.tcl is now followed by a round trip through RTLIL:
``write_rtlil``, flow/scripts/sort_rtlil.py sorts each module's wires and cells by name and its
connections by text (attribute lines stay with their object; the script stops on any line it
does not know and checks that no line was lost), ``design -reset`` and ``read_rtlil``. The
synthesis stage's stamp covers the script.

Result: two runs, the second with the 5,000-character variable, wrote the same netlist
(md5 becd8a75...), and the closing run's build in another checkout (rel2, commit a269a32)
wrote it again. Synthesis takes 36 s as before.

The sorted order gives ABC a different input order, and the netlist differs from the one of
every earlier run: 53,347 cells against 52,525, with the same 7,732 flops, 128 clock gates and
11 SRAMs. Runs from route-06 on are built from it.

What this does not cover
------------------------

- Only synthesis and placement were checked for repetition. The later stages are taken to
  repeat at their pinned thread counts; no stage after placement was run twice on the same
  input for this record.
