Release runs on runs final14 and final15
========================================

``signoff run signoff/greipaldin_eq_1500.toml -j 8 --release --out
build/grade1500/signoff/release`` ran on run final15's build, and
``signoff run signoff/greipaldin_eq.toml -j 8 --release --out
build/signoff/release`` on run final14's, each in its clone (commit d866729
for run final15, d68544b for run final14) with runs/signoff.csv as that
run's ``--record`` had written it.
The release bars fail any open item, and the record check compares each
run's figures with the recorded ones.

The 1,500 MHz grade (21:35 to 22:14 UTC, 25 December)::

    PASS  record       16 of 16 items passed
    figures: bench_cycles_per_record=512 synth_cells=93114 die_area_um2=55171 core_area_um2=41077 cell_area_um2=15693 wire_length_um=7.8024e+05 power_mw=283.69 period_ns=0.666 setup_slack_ns=0.02091 hold_slack_ns=0.012191 timed_endpoints=89195 exceptions=25 excepted_endpoints=7105 max_delays_ns=15.666
    SIGNOFF PASS greipaldin_eq_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed again with run final15's figures. The run took 39
minutes, beside the flow and hand-off of the 1,400 MHz grade and a CI
trial on the same machine. Its record check did not read run final15's
rows: before the release run, ``make pictures`` had been run in the same
clone and the clone's changed files then reset with git, which also reset
runs/signoff.csv to the commit's rows, release 1.2's for this grade. The
check found run final15's figures within its bands of those rows, and so
passed 16 of 16. The committed runs/signoff.csv holds run final15's own
rows, written again from its report.json in the format of ``--record``
(six significant digits), which gives release 1.2's committed rows back
exactly when applied to run final12's report.

The 1,400 MHz grade (22:54 to 23:35 UTC, beside its second DRC draw)::

    PASS  record       16 of 16 items passed
    figures: bench_cycles_per_record=512 synth_cells=91708 die_area_um2=55171 core_area_um2=41077 cell_area_um2=15706 wire_length_um=7.5192e+05 power_mw=267.04 period_ns=0.714 setup_slack_ns=0.046717 hold_slack_ns=0.012374 timed_endpoints=89195 exceptions=25 excepted_endpoints=7105 max_delays_ns=15.714
    SIGNOFF PASS greipaldin_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed again with run final14's figures. The same reset had
undone run final14's recorded rows in its clone, and they were written
again from its report.json in the same way before the release run reached
its record check, which then compared run final14's figures with run
final14's rows.

Second draw of DRC windows
--------------------------

``signoff run --only drc --seed 2`` ran on each grade's layout with its
own ``--out`` (``build/grade1500/signoff/drc_seed2`` and
``build/signoff/drc_seed2``): on run final15's layout beside the sign-off
run of final14c (``-j 3``), and on run final14's beside its release run
(``-j 4``)::

    1,500 MHz (run final15):  PASS  drc          3 of 3 items passed, 1739 s
    1,400 MHz (run final14):  PASS  drc          3 of 3 items passed, 1514 s

A draw on run final14c's layout, which final14 replaced, passed as well
(1733 s).

Each draw found no marker outside the rules that stock blocks break too,
which the check does not judge.

Hand-off checks
---------------

``make handoff-checks`` and ``make handoff-checks-negative`` ran on each
build before its sign-off command, with the spare listing's check and its
bad cases new in this release::

    PASS handoff-lef-check
    PASS handoff-sdc-check
    PASS handoff-model-check
    PASS handoff-spares-check
    4 passed, 0 failed
    PASS handoff-lef-check-negative
    PASS handoff-sdc-check-negative
    PASS handoff-model-check-negative
    PASS handoff-scan-negative
    PASS handoff-spares-negative
    5 passed, 0 failed

(the same for both grades). The abstracts of the two grades are the same file byte for byte, and the same as release 1.2's.
