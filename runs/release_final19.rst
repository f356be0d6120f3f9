Release runs on runs final19 and final18
========================================

``signoff run signoff/greipaldin_eq.toml -j 8 --release --out
build/signoff/release`` ran on run final19's build, in its clone of commit
7810c8b, and ``signoff run signoff/greipaldin_eq_1500.toml -j 8 --release
--out build/grade1500/signoff/release`` on run final18's build, in its
clone of commit b2f9480. Each clone's runs/signoff.csv held the rows that
its run's ``--record`` had written, and nothing in either clone was reset
before the release run. The release bars fail any open item, and the
record check compares each run's figures with the recorded ones.

The 1,400 MHz grade (16:18 to 16:59 UTC, 26 December, beside the second
DRC draw of the same layout and a landing-check trial)::

    PASS  record       16 of 16 items passed
    figures: bench_cycles_per_record=512 synth_cells=91392 die_area_um2=55171 core_area_um2=41077 cell_area_um2=15683 wire_length_um=7.7259e+05 power_mw=266.03 period_ns=0.714 setup_slack_ns=0.02008 hold_slack_ns=0.012496 timed_endpoints=89204 exceptions=25 excepted_endpoints=7108 max_delays_ns=15.714
    SIGNOFF PASS greipaldin_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed again with run final19's figures.

The 1,500 MHz grade (16:59 to 17:37 UTC)::

    PASS  record       16 of 16 items passed
    figures: bench_cycles_per_record=512 synth_cells=93387 die_area_um2=55171 core_area_um2=41077 cell_area_um2=15565 wire_length_um=7.4222e+05 power_mw=280.56 period_ns=0.666 setup_slack_ns=0.018283 hold_slack_ns=0.012351 timed_endpoints=89204 exceptions=25 excepted_endpoints=7105 max_delays_ns=15.666
    SIGNOFF PASS greipaldin_eq_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed again with run final18's figures.

Second DRC draws
----------------

``signoff run ... --only drc --seed 2`` drew another 114 of the 570
windows on each grade's final layout: PASS, 3 of 3, on run final19's
layout (1,483 s) and on run final18's (1,252 s). The same draw also passed
on run final16's layout, which was not released.
