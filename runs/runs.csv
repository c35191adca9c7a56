run,netlist,stage reached,setup WNS (ns),setup TNS (ns),hold WNS fast (ns),overflow,DRC,cell area (um2)
flow-01-scratch,scratch top 44779 cells,placement (failed),,,,,,
flow-02-fence,RTL 54141 cells,placement (failed),,,,,,
flow-03-dout,RTL 54141 cells,repair,-0.03,-0.08,-0.18,,,1040780
flow-04-rtl,RTL 52316 cells,repair,-0.02,-0.07,-0.17,,,1017159
flow-05-fence-bm,RTL 53383 cells,repair,-0.02,-0.09,-0.17,,,1024940
flow-06-depth24,RTL 51714 cells (depth 24),repair,-0.01,-0.02,-0.16,,,991258
backend-01-clock-tree,RTL 54141 cells (depth 32),clock tree and repair,0.05,0.00,0.04,,,
backend-02-strip-crossings,RTL 54141 cells (depth 32),global route,-2.81,-10.8,-1.39,0,,
backend-05-channels,RTL 52525 cells (depth 24),clock tree and repair,-0.17,-0.17,0.03,,,1136477
route-01,RTL 52525 cells (depth 24),detailed route and GDS,-0.03,-0.05,-0.19,0,0,1138521
signoff-01,RTL 52525 cells (depth 24),sign-off before ECO,-0.778,-43.33,-0.096,0,pass,1138521
signoff-02,RTL 52525 cells (depth 24),sign-off after ECO,-0.605,-32.98,-0.088,0,,1140868
route-02,RTL 52525 cells (depth 24),detailed route and GDS with two ECO rounds,-0.04,-0.05,0.05,0,0,1153606
signoff-03,RTL 52525 cells (depth 24),sign-off of route-02,-0.043,-0.057,0.053,0,pass,1154350
route-03,RTL 52525 cells (depth 24),2:1 die; detailed route and GDS with two ECO rounds,0.11,0.00,0.05,0,0,1151137
revb-02,route-03 final,revision B ECO (0.06 ns hold uncertainty; 1.0 ns transition),0.17,0.00,0.03,0,0,1153120
signoff-04,RTL 52525 cells (depth 24),sign-off of route-03 (SIGNOFF PASS),0.106,0.000,0.049,0,pass,1151883
route-04,RTL 52525 cells (depth 24),route-03 with the SRAM clock stage after the ECO rounds; GDS,0.11,0.00,0.03,0,0,1151271
revb-04,route-04 final,revision B ECO with two repair rounds (0.06 ns hold uncertainty; 1.0 ns transition; 0 pins over),0.12,0.00,0.02,0,0,1160920
signoff-05,RTL 52525 cells (depth 24),sign-off of route-04 (SIGNOFF PASS),0.106,0.000,0.033,0,pass,1152030
release-a-01,RTL 52525 cells (depth 24),release run of route-04 (SIGNOFF PASS; figures within 2% of the record),,,,,pass,
release-b-01,route-04 final,release run of revb-04 (every check but record passes; record had no revision B rows),0.124,0.000,0.024,,pass,
signoff-06,route-04 final,sign-off of revb-04 with --record (cut off during DRC; verdict lost; rows recorded),0.124,0.000,0.024,,,1162020
route-05,RTL 52525 cells (depth 24),rebuild of 8668d20 from empty: ECO round 1 stopped (GRT-0232); with the flag: final setup -0.10 ns,-0.10,-0.10,0.05,0,,
route-06,RTL 53347 cells (sorted synthesis),a269a32 from empty; stopped in 11_eco3; scratch twin: SRAM input hold -0.027 ns fast,0.08,0.00,-0.03,0,,
route-07,RTL 53347 cells (sorted synthesis),4388a98 from empty in make signoff; third ECO round; GDS,0.08,0.00,0.05,0,0,1158952
revb-07,route-07 final,revision B ECO in make signoff (665 changes; 0 pins over 1.0 ns),0.20,0.00,0.03,0,0,1167635
signoff-07,RTL 53347 cells (sorted synthesis),sign-off of route-07 with --record in make signoff (SIGNOFF PASS),0.080,0.000,0.052,0,pass,1159458
signoff-08,route-07 final,sign-off of revb-07 with --record in make signoff (SIGNOFF PASS),0.195,0.000,0.031,0,pass,1168550
release-a-02,RTL 53347 cells (sorted synthesis),release run of route-07 in make signoff (FAIL: record against route-04's figures),0.080,0.000,0.052,0,pass,1159458
release-b-02,route-07 final,release run of revb-07 in make signoff (FAIL: record against revb-04's figures),0.195,0.000,0.031,0,pass,1168550
release-a-03,RTL 53347 cells (sorted synthesis),release run of route-07 after the record (SIGNOFF PASS),0.080,0.000,0.052,0,pass,1159458
release-b-03,route-07 final,release run of revb-07 after the record (killed by the out-of-memory killer; no verdict),,,,,,
signoff-09,RTL 53347 cells (sorted synthesis),second make signoff on route-07 at c1825ca (SIGNOFF PASS),0.080,0.000,0.052,0,pass,1159458
signoff-10,route-07 final,second make signoff on revb-07 at c1825ca (SIGNOFF PASS),0.195,0.000,0.031,0,pass,1168550
release-a-04,RTL 53347 cells (sorted synthesis),release run of route-07 after the record in the second make (SIGNOFF PASS),0.080,0.000,0.052,0,pass,1159458
release-b-04,route-07 final,release run of revb-07 after the record in the second make (SIGNOFF PASS),0.195,0.000,0.031,0,pass,1168550
route-08,RTL 53347 cells (sorted synthesis),c1825ca from empty in make signoff (release 1.0); GDS,0.08,0.00,0.05,0,0,1158952
revb-08,route-08 final,revision B ECO in make signoff of c1825ca (665 changes; 0 pins over 1.0 ns),0.20,0.00,0.03,0,0,1167635
signoff-11,RTL 53347 cells (sorted synthesis),sign-off of route-08 with --record in make signoff of c1825ca (SIGNOFF PASS),0.080,0.000,0.052,0,pass,1159458
signoff-12,route-08 final,sign-off of revb-08 with --record in make signoff of c1825ca (SIGNOFF PASS),0.195,0.000,0.031,0,pass,1168550
release-a-05,RTL 53347 cells (sorted synthesis),release run of route-08 after the record in make signoff of c1825ca (SIGNOFF PASS),0.080,0.000,0.052,0,pass,1159458
release-b-05,route-08 final,release run of revb-08 after the record in make signoff of c1825ca (SIGNOFF PASS),0.195,0.000,0.031,0,pass,1168550
route-09,RTL 53347 cells (sorted synthesis),d209a34 from empty in make signoff (stopped after the flow: setup missed after ECO round 3); GDS,-3.92,-3.92,0.05,0,0,1159269
route-10,RTL 53347 cells (sorted synthesis),3d64ce7 from empty in make signoff (release 1.1); GDS,0.16,0.00,0.05,0,0,1159269
revb-10,route-10 final,revision B ECO in make signoff of 3d64ce7 (635 changes; 0 pins over 1.0 ns),0.09,0.00,0.03,0,0,1167860
signoff-13,RTL 53347 cells (sorted synthesis),sign-off of route-10 with --record in make signoff of 3d64ce7 (SIGNOFF PASS),0.159,0.000,0.050,0,pass,1159944
signoff-14,route-10 final,sign-off of revb-10 with --record in make signoff of 3d64ce7 against revision B's own locked limits (SIGNOFF PASS),0.091,0.000,0.028,0,pass,1168813
release-a-06,RTL 53347 cells (sorted synthesis),release run of route-10 after the record in make signoff of 3d64ce7 (SIGNOFF PASS),0.159,0.000,0.050,0,pass,1159944
release-b-06,route-10 final,release run of revb-10 after the record in make signoff of 3d64ce7 (SIGNOFF PASS),0.091,0.000,0.028,0,pass,1168813
route-11,RTL 53347 cells (sorted synthesis; release 1.1's register values),the base with 125 spare clusters at cf98535 from empty; GDS (tx_clk skew 0.609 ns over 0.6),0.16,0.00,0.01,0,0,1191311
metal-01,route-11 final,change CR-1 in metal on six spares (stopped: 4 shorts on Metal2 with held wires),,,,,4,
metal-02,route-11 final,revision A: change CR-1 in metal on six spares at 76e9446 (0 cells changed; 21 nets rerouted on Metal1 to Metal4); GDS,0.16,0.00,0.01,0,0,1191311
revb-11,metal-02 final,revision B ECO on metal-02 (stopped: detailed route stuck at 109 Metal2 violations; 521 cells added),,,,,109,
signoff-15,RTL 53347 cells (CR-1),sign-off of metal-02 (SIGNOFF FAIL: clocks and record; mutants open; frozen pass),0.159,0.000,0.010,0,pass,1191311
route-12,RTL 53347 cells (release 1.1's values),the base at 5a7332c: leaf trim ahead of the leaf buffer; round 1 buffered 4 clock pins; tx_clk skew 0.563 ns; GDS,0.14,0.00,0.05,0,0,1182675
metal-03,route-12 final,revision A: change CR-1 in metal on the same six spares (0 cells changed; 21 nets rerouted; ctrl[6] loses its Via4 and Metal5 shapes); GDS,,,,,0,1182675
revb-12,metal-03 final,revision B ECO on metal-03 (stopped: signal 11 in the second route's antenna repair; 11_route clean),,,,,,
signoff-16,RTL 53347 cells (CR-1),sign-off of metal-03 (SIGNOFF FAIL: clocks on its stale pending row and record; clocks passed alone after the row went; frozen pass),0.142,0.000,0.045,0,pass,1182700
revb-13,metal-03 final,revision B ECO on metal-03 at 7c479ab: diodes numbered again; both routes finished; own check revb_changes failed on 0 register cells (clock pin marks lost in revision A),0.21,0.00,0.03,,,
route-13,RTL 53347 cells (release 1.1's values),the base of the release 1.2 make (7c479ab): byte for byte route-12; GDS,0.14,0.00,0.05,0,0,1182675
metal-05,route-13 final,revision A of the release 1.2 make at 62b5980: CR-1 in metal on the same six spares (0 cells changed; 21 nets rerouted); pin types and supply rules of the base; GDS,,,,,0,1182675
revb-15,metal-05 final,revision B ECO of the release 1.2 make at 62b5980 (721 cells added; every own check passes); GDS,0.21,0.00,0.03,,0,1191192
signoff-17,RTL 53433 cells (CR-1),sign-off of metal-05 with --record in the release 1.2 make (SIGNOFF OPEN: mutants on its tool row; release-a-07 FAIL on mutants alone),0.142,0.000,0.045,0,pass,1182675
signoff-18,metal-05 final,sign-off of revb-15 with --record in the release 1.2 make (SIGNOFF OPEN: mutants on its tool row; release-b-07 FAIL on mutants alone),0.210,0.000,0.016,0,pass,1192792
route-14,RTL 53347 cells (release 1.1's values),the base at e93e6ae: SRAM LEF copies for the antenna checker; strict antenna check passes; GDS,0.04,0.00,0.05,0,0,
metal-06,route-14 final,revision A at e93e6ae: the committed patch on the same six spares (0 cells changed; 21 nets rerouted); strict antenna check passes; GDS,,,,,0,
signoff-19,RTL 53433 cells (CR-1),sign-off of metal-06 without --record (SIGNOFF FAIL: record on excepted_endpoints 11046 against 11048; mutants open on its tool row),0.042,0.000,0.047,0,pass,
revb-16,metal-06 final,revision B ECO on metal-06 at e93e6ae (703 cells added); one antenna net left after its second route (diode over the fanout limit); GDS,0.18,0.00,0.03,,0,
signoff-20,revb-16 final,sign-off of revb-16 without --record (stopped in DRC at landing; its antenna net cannot pass),,,,,,
revb-17,metal-06 final,revision B ECO on metal-06 at 9bcf3ea: slew buffers take at most 7 loads; antenna rounds end at 0 nets (712 cells added); every own check passes; GDS,0.18,0.00,0.03,,0,1190956
signoff-21,metal-06 final,sign-off of revb-17 without --record (SIGNOFF OPEN: mutants on its tool row; antenna and DRC pass),0.182,0.000,0.018,0,pass,1192605
route-15,RTL 53347 cells (release 1.1's values),the base of the release 1.2 make at 9bcf3ea: byte for byte route-14; GDS,0.04,0.00,0.05,0,0,1182668
metal-07,route-15 final,revision A of the release 1.2 make at 9bcf3ea: the committed patch on the same six spares (0 cells changed; 21 nets rerouted); byte for byte metal-06; strict antenna check passes; GDS,,,,,0,1182668
revb-18,metal-07 final,revision B ECO of the release 1.2 make at 9bcf3ea: byte for byte revb-17 (712 cells added; every own check passes); GDS,0.18,0.00,0.03,,0,1190956
signoff-22,RTL 53433 cells (CR-1),sign-off of metal-07 with --record in the release 1.2 make (SIGNOFF OPEN: mutants on its tool row; release-a-08 FAIL on mutants alone),0.042,0.000,0.047,0,pass,1182668
signoff-23,metal-07 final,sign-off of revb-18 with --record in the release 1.2 make (SIGNOFF OPEN: mutants on its tool row; release-b-08 FAIL on mutants alone),0.182,0.000,0.018,0,pass,1192605
route-16,RTL 53347 cells (sorted synthesis),release 1.1's base rebuilt from 3d64ce7 (make flow-gds); same flow figures as route-10; strict antenna check fails (6 of 31 rules); GDS,0.16,0.00,0.05,0,0,
route-17,RTL 53347 cells (release 1.1's values and crossings),trial base at 9647c8d (make flow-gds); synthesis byte for byte that of 599ae02; flow report as route-15's; GDS,0.04,0.00,0.05,0,0,1182668
metal-08,route-17 final,trial of revision A: CR-1 on six spare gates and the held-word mend on four spare tie-high nets (0 cells changed; 26 nets rerouted); spare check failed on the tie cells missing from its used list (fixed in 4368dae); other own checks pass; GDS,0.04,0.00,0.05,,0,
revb-19,metal-08 final,trial of revision B's ECO on metal-08 (707 cells added); own checks pass but the spare check of metal-08's used list; GDS,0.18,0.00,0.03,,0,1190909
route-18,RTL 53347 cells (release 1.1's values and crossings),the base of release 1.2's third make (make flow-gds at 7a72de4); byte for byte route-17; GDS,0.04,0.00,0.05,0,0,1182668
metal-09,route-18 final,revision A of the third make at cde23d2: CR-1 and the held-word mend in metal on 10 spares (0 cells changed; 26 nets rerouted); byte for byte metal-08; every own check passes; GDS,0.04,0.00,0.05,,0,
revb-20,metal-09 final,revision B ECO of the third make at cde23d2: byte for byte revb-19 (707 cells added; every own check passes); GDS,0.18,0.00,0.03,,0,1190909
signoff-24,RTL 53326 cells (mended),sign-off of metal-09 with --record in the third make (SIGNOFF PASS; release-a-09 SIGNOFF PASS),0.042,0.000,0.047,0,pass,1182668
signoff-25,metal-09 final,sign-off of revb-20 with --record in the third make (SIGNOFF PASS; release-b-09 SIGNOFF PASS),0.182,0.000,0.017,0,pass,1192550
