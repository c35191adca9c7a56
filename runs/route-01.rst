First routed layout
===================

This run takes the fenced placement of ``backend-05-channels`` (commit 0f3ee43, with the
stage fixes of 7e13fa0) through global and detailed routing, fill and the GDS, in
``build/flow``. It is the layout that ``signoff-01`` judges.

Stages
------

=================  ==========  ==========================================================
Stage              Time (s)    Result
=================  ==========  ==========================================================
6_repair           564         setup rx_clk -0.05, tx_clk -0.09 ns, ideal clocks
7_stitch           104         8 chains, 7,732 flops
8_cts              308         skew rx 0.49, tx 0.48, hclk 0.41 ns (placement RC)
9_cts_repair       340         setup -0.17 ns (1 endpoint), hold +0.04/+0.03 ns
10_groute          623         no overflow, 6.17 m, setup -0.03 ns after repair
11_route           1,809       0 violations after 7 iterations, 4.86 m of wire
12_final           169         fill, views
13_gds             12          KLayout stream, 0 missing cells
=================  ==========  ==========================================================

Global route
------------

With the units kept on their sides, the worst setup before repair at global route was
-0.76 ns, against -8.78 ns in ``backend-02-strip-crossings``, and repair reached -0.03 ns::

   before repair  setup     slow  wns    -0.76  tns    -53.19  failing 208
   global route   setup     slow  wns    -0.03  tns     -0.05  failing 3
   global route   hold      fast  wns    -0.19  tns    -12.91  failing 196

Every layer stayed below half of its capacity (Metal2 43.5%, Metal3 45.0%, Metal4
9.7%, Metal5 19.3%), with no overflow. Antenna repair added 157 diodes and 185 jumpers.

Two stops on the way
--------------------

- ``repair_antennas`` legalizes its diodes itself, without joining them to a fence, and
  the legalizer then found no place for 120 diodes inside the fences (DPL-0036). The
  fences are now dropped before antenna repair, once every unit has its place.
- ``detailed_route`` refuses ``-bottom_routing_layer`` (DRT-0509). It now takes the layers
  from ``set_routing_layers``.

Not done in this run
--------------------

- Hold was met after the tree (+0.04 ns slow, +0.03 ns fast), but the routed clock reads
  later at the SRAMs and the scan inputs. The ECO stage that repairs hold on the routed
  database is in ``flow/scripts/eco.tcl``. It stopped twice in this run's time: with
  ``extract_parasitics`` in the same session the detailed router met non-orthogonal
  wires (DRT-1010), and without a global route in memory every netlist edit crashed in
  ``grt::GlobalRouter::addDirtyNet`` (signal 11). It now reads the extraction from a
  session of its own and routes globally first. Its result is in ``signoff-02`` if that
  run exists, and the layout of ``signoff-01`` has no ECO.
- Antennas were not repaired again after detailed routing.
- The flow's own timing report after routing extracts in the same session as the
  views. It read setup +0.65 ns at the slow corner where sign-off reads -0.78 ns, and the
  cause was not found. Its clock figures (``12_final_clock_pins.txt``) come from the same
  extraction and are lower than sign-off's.
