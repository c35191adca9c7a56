Signoff-18: revision B of release 1.2
=====================================

``signoff run signoff/kerrera_rdp_eco.toml -j 8 -D reva=build/metal -D revb=build/revb
--record`` in the release make at commit 62b5980 (record release-1.2), on revb-15, from
17:10:20 to 18:06:58 on 2026-12-23::

   SIGNOFF OPEN kerrera_rdp_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

Its figures are in record revb-15. It wrote revision B's rows of runs/signoff.csv. The release
run release-b-07 that followed gives SIGNOFF FAIL with 31 passed and mutants failed, record 17
of 17 within bounds, equivalence and frozen passing.
