Signoff-17: revision A of release 1.2
=====================================

``signoff run signoff/kerrera_rdp.toml -j 8 -D base=build/flow -D flow=build/metal --record``
in the release make at commit 62b5980 (record release-1.2), on metal-05, from 16:29 to
17:24:34 on 2026-12-23::

   SIGNOFF OPEN kerrera_rdp (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

===========  ===========================================================================
Check        Result
===========  ===========================================================================
frozen       9 of 9: base layers, placement, clock tree, pins, pin order, outline, ports,
             TopVia1 and TopMetal1 with 0 changes against route-13
slack        42 of 42; setup +0.142 ns (func, slow), hold +0.045 ns (fast)
electrical   19 of 19; worst transition 0.461 ns, fanout 8 of 8
clocks       22 of 22; clock-pin slew 132.1 ps at typical, port registers within 0.229 ns
ir           VDD 0.180%, VSS 0.225% (2.69 mV)
power        97.49 mW at typical over the workload
equiv, rtl   proved against the CR-1 RTL's synthesized netlist
drc, lvs     pass, 3,267 s and 974 s
mutants      open: 25 of 30 (at least 85%), 15 of 20 in control; 'tool:' row
===========  ===========================================================================

It wrote revision A's rows of runs/signoff.csv. The release run release-a-07 that followed
gives SIGNOFF FAIL with 31 passed and mutants failed, record 17 of 17 within bounds.
