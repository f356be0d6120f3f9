Release runs on runs final20 and final21
========================================

``signoff run signoff/greipaldin_eq.toml -j 8 --release --out
build/signoff/release`` ran on run final20's build, in its clone of commit
add1584, and ``signoff run signoff/greipaldin_eq_1500.toml -j 8 --release
--out build/grade1500/signoff/release`` on run final21's build, in its own
clone of that commit. Each clone's runs/signoff.csv held the rows that its
run's ``--record`` had written, and nothing in either clone was reset
before the release run. The release bars fail any open item, and the
record check compares each run's figures with the recorded ones.

The 1,400 MHz grade (22:48 to 23:37 UTC, 26 December, beside the second
DRC draw of the same layout and a landing-check trial)::

    PASS  record       16 of 16 items passed
    figures: bench_cycles_per_record=512 synth_cells=91080 die_area_um2=55171 core_area_um2=41077 cell_area_um2=15456 wire_length_um=7.5027e+05 power_mw=264.35 period_ns=0.714 setup_slack_ns=0.027624 hold_slack_ns=0.010014 timed_endpoints=89204 exceptions=25 excepted_endpoints=7108 max_delays_ns=15.714
    SIGNOFF PASS greipaldin_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed again with run final20's figures.

The 1,500 MHz grade (23:37 to 00:28 UTC, beside the second DRC draw of the
same layout)::

    PASS  record       16 of 16 items passed
    figures: bench_cycles_per_record=512 synth_cells=93117 die_area_um2=55171 core_area_um2=41077 cell_area_um2=15567 wire_length_um=7.5171e+05 power_mw=280.31 period_ns=0.666 setup_slack_ns=0.015583 hold_slack_ns=0.010992 timed_endpoints=89204 exceptions=25 excepted_endpoints=7108 max_delays_ns=15.666
    SIGNOFF PASS greipaldin_eq_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed again with run final21's figures.

Second DRC draws
----------------

``signoff run ... --only drc --seed 2`` drew another 114 of the 570
windows on each grade's final layout: PASS, 3 of 3, on run final20's
layout (1,544 s) and on run final21's (1,664 s).

Landing checks
--------------

``.ci/run`` on a clean clone of bb181ad with an empty HOME, beside the
1,400 MHz release run, passed 16 of 16 steps in 46 minutes. Its
equivalence negative case reported the flipped gate ``_100985_`` as the
listed miss, with no answer from the checker.
