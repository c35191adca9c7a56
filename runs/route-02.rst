Second routed layout: sign-off's parasitics in the flow
=======================================================

This run rebuilds ``build/flow`` from the floorplan with four changes, each drawn from the
misses of ``signoff-02``: the flow reads routed parasitics as sign-off does, its estimates
carry the same corner spread, every port meets a buffer, and the ECO stage repairs slew,
far clock pins and antennas on the routed database. The floorplan is sized to the area at
freeze. It is the layout that ``signoff-03`` judges.

Why the flow read the routed design so differently
---------------------------------------------------

``route-01`` reported setup +0.65 ns after routing where sign-off read -0.78 ns. Four
sessions on the layout of ``signoff-02`` (``build/flow_eco/final.odb``) found the causes.
Each reports the path ``u_viterbi_b.path_metric[17]`` to ``path_metric[26]`` at the slow
corner:

======================================================================  =============
Parasitics in the flow's session                                        Slack (ns)
======================================================================  =============
``extract_parasitics`` in the same session (as ``finish.tcl`` did)      +3.663
the same extraction written by ``write_spef`` and read back             -0.146
sign-off's SPEF of the slow corner (``parasitics/slow_1p08V_125C``)     -0.605
======================================================================  =============

- Parasitics that ``extract_parasitics`` hands straight to the timer read about a third of
  the capacitance that the same extraction gives through a SPEF: the net of
  ``fanout7716/X`` carried 30 fF in the session and 90 fF from the SPEF. Every routed
  figure of the flow so far (``11_eco``, ``12_final_timing.txt``, the clock pins of the
  own skew check) came from the session's parasitics.
- The platform's RC script sets the cuts Via1 to Via4 at 2 ohms (``set_layer_rc -via``),
  and ``write_db`` keeps that in every database of the flow. The kit's technology LEF gives
  20 ohms (Via1 to Via4), 4 (TopVia1) and 2.2 (TopVia2).
- Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the
  fast one, in the SPEF's ``*C_UNIT`` line.

With the LEF's cut resistances set in a session of its own, the flow's extraction wrote a
SPEF identical to sign-off's but for the date and the ``*C_UNIT`` line.

Changes
-------

- ``flow/scripts/extract.tcl`` extracts in a session of its own with the LEF's cut
  resistances (``flow/scripts/cuts.tcl``) and writes one SPEF for each corner, with the
  capacitance unit scaled by ``RC_CAP_SCALE``. The ECO stage and the final report
  (``flow/scripts/final_report.tcl``) read them with ``read_spef -corner``.
- ``flow/scripts/rc.tcl`` replaces the platform's RC script in every stage: it applies
  that script once for each corner with its capacitances scaled by ``RC_CAP_SCALE``, and
  sets the cuts from the LEF. Placement and global-route estimates then carry the slow
  corner's 12%.
- ``flow/scripts/stitch.tcl`` buffers every input and output port (``buffer_ports``, and
  an own buffer at each input that it leaves bare: the resets, ``test_mode``, the
  back-channel inputs).
- ``flow/scripts/eco.tcl``: ``repair_design`` on the routed parasitics; a buffer beside
  each flop clock pin over 0.18 ns at the slow corner; after detailed routing, up to two
  rounds of ``repair_antennas`` and routing again.
- ``FLOORPLAN_CELL_AREA = 1140868``: core 3,213.12 x 1,606.50 um, die 3,233.28 x
  1,629.18 um.
- Setup margins: 0.15 ns after the tree, 0.1 ns at global route.

Stages
------

Times with 4 threads for placement and repair, 8 for routing and the ECO rounds.

=================  ==========  ==========================================================
Stage              Time (s)    Result
=================  ==========  ==========================================================
5_place            484         fenced global and detailed placement
6_repair           935         setup rx_clk -0.06, tx_clk +0.01 ns, ideal clocks
7_stitch           130         8 chains, 7,732 flops; 289 port buffers by buffer_ports,
                               100 more at inputs that it left bare
8_cts              384         skew rx 0.52, tx 0.54, hclk 0.42 ns (own check, estimates)
9_cts_repair       433         setup +0.05 ns, hold +0.04 ns at both corners, 713 hold buffers
10_groute          801         -0.90 ns before repair, 0.00 after; no overflow; 6.24 m
11_route           1,777       0 violations; 14 antenna nets
11_eco             2,218       see below
11_eco2            about 1,460 see below (from file times: its time file holds a stopped rerun)
12_final           147         fill, views
12_extract         30          SPEFs of the finished layout
12_report          86          setup -0.04 ns (2 endpoints), hold +0.15 / +0.05 ns
13_gds             15          KLayout stream
=================  ==========  ==========================================================

Global route: Metal2 43.6%, Metal3 45.6%, Metal4 9.8%, Metal5 18.7% of capacity, no
overflow, 2 diodes. Before repair the slow corner read -0.90 ns (213 endpoints), where
``route-01`` read -0.76 ns with the platform's estimates.

ECO rounds
----------

Both rounds read the SPEFs of the database before them (``read_spef -corner``)::

   round 1 (11_route)  setup slow -0.27 ns (19 endpoints), hold slow -0.19, fast -0.12 ns
   round 2 (11_eco)    setup slow -0.07 ns (3 endpoints),  hold slow +0.15, fast +0.02 ns

- Round 1: ``repair_design`` found 8 slew and 4 fanout misses (3 cells resized, 12
  buffers); setup sizing reached +0.052 ns (16 cells up, 11 pin swaps); two flop clock
  pins over 0.18 ns got a buffer (``u_queue_e1.rd_data_valid`` 0.226 ns,
  ``u_ahb_regs.tx_ctrl_word[6]`` 0.238 ns); 100 hold buffers. 803 nets routed again with
  0 violations; antenna rounds 28 -> 3 -> 1 nets, 59 diodes.
- Round 2: 1 slew miss (1 cell, 5 buffers); setup sizing +0.052 ns (1 cell, 4 pin
  swaps); the root buffer of ``u_rs_decoder.u_key_equation.syndrome_clock`` drove 16
  sinks and got a twin for the 8 that lie east; 6 hold buffers. 135 nets routed again with
  0 violations; an antenna round on 3 nets with 4 diodes. Sign-off finds no antenna
  violation on the result. The log of this round was overwritten by a rerun that was
  stopped; its figures here were read from it while the round ran.

The flow's report of the finished layout reads setup -0.04 ns at 2 endpoints, as
sign-off does (-0.043 ns).

What is left
------------

- Setup: -0.043 ns at 2 endpoints of the add-compare-select loop. Sizing on the
  previous extraction reaches +0.05 ns in each round, and the rerouting of the round takes
  it back.
- Routed skew of rx_clk by the own check (``flow/checks/clock_skew.py``): 0.720 ns at the
  slow corner against 0.6 ns, from 2.610 ns (``u_viterbi_a.g_slot[8].held``) to 3.330 ns
  (``u_branch_metric``, ``u_ahb_regs.u_rx_counters``, ``u_queue_e1``). After the tree
  the same check read 0.520 ns on estimates. The setup path of the first round,
  ``u_branch_metric.bm_pair_sum_b[95]`` to ``u_viterbi_b.path_metric[79]``, launches
  3.28 ns and captures 2.55 ns after the edge, so the same spread costs the loop its last
  tens of picoseconds. The next step is trimming the early branches on the routed clock.
- ``flow/scripts/backend.tcl`` still holds ``buffer_far_clock_pins``, which the ECO no
  longer calls: it took SRAM clock pins too, and ``eco.tcl`` has its own version for
  flops. It stays until the next rebuild from the tree, since every stage from stitching
  on hashes that file.
- The build folder's ECO stamps predate the last edits of ``eco.tcl`` and
  ``backend.mk`` (a rename of the rounds' settings and the environment that carries
  them). The next ``make`` therefore runs both ECO rounds again.
