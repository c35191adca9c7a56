Sign-off of revb-04 (cut off)
=============================

``signoff run signoff/kerrera_rdp_eco.toml -j 8 -D reva=build/flow -D revb=build/revb
--record --out build/signoff/revb`` (the command of ``make signoff-b-run
SIGNOFF_RECORD=--record``, run directly) judged revision B as built in run revb-04, in the
clean checkout of commit 509f0fe that holds route-04 and revb-04. It started at 22:51 on
2026-12-21, beside the release run of revision A (release-a-01).

What is known of it
-------------------

- When its progress was last read, every check up to LVS had passed, and DRC was running.
- It was cut off before its verdict was read, and the machine that ran it was replaced, with
  its build folder, its report.json and its logs. Its verdict is not known.
- Its ``--record`` had written the figures of kerrera_rdp_eco into runs/signoff.csv of that
  checkout, which was recovered. These 15 rows are committed with this record::

     setup_slack_ns        0.12378      hold_slack_ns          0.024099
     power_mw              96.5195      cell_area_um2          1.16202e+06
     wire_length_um        4.81826e+06  timed_endpoints        40257
     excepted_endpoints    11060        exceptions             10
     core_area_um2         5.17743e+06  die_area_um2           5.28385e+06
     period_ns             8.331        max_delays_ns          48.331
     synth_cells           52514        bench_cycles           36437
     bench_line_bits_per_cycle 12

  They agree with the figures that release-b-01 printed for the same layout (setup
  +0.124 ns, hold +0.024 ns, power 96.52 mW; record release-1.0).

What this run does not give
---------------------------

- No verdict, and no DRC result of its own. revision B's DRC and LVS passed in its release
  run, release-b-01 (record release-1.0).
- The rows above stand as revision B's record only as long as a later release run of
  revision B passes its record check against them.
