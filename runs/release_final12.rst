Release runs on runs final12 and final13
========================================

``signoff run signoff/greipaldin_eq_1500.toml -j 8 --release --out
build/grade1500/signoff/release`` ran on run final12's build, and
``signoff run signoff/greipaldin_eq.toml -j 8 --release --out
build/signoff/release`` on run final13's, each in its clone of commit
5f8ef81 with runs/signoff.csv as that run's ``--record`` had written it.
The release bars fail any open item, and the record check compares each
run's figures with the recorded ones. Runs final12 and final13 repeat runs
final10 and final11 on a new machine, with the same figures
(runs/signoff_final10.rst).

The 1,500 MHz grade (14:17 to 14:48 UTC, 25 December)::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS greipaldin_eq_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed again with run final12's figures, and the record check
found every recorded figure within its band::

    setup_slack_ns   0.015104, recorded as 0.015104
    hold_slack_ns    0.014021, recorded as 0.014021
    power_mw         282.16, recorded as 282.16
    cell_area_um2    15453, recorded as 15453
    wire_length_um   7.7817e+05, recorded as 7.7817e+05

The 1,400 MHz grade (14:48 to 15:20 UTC, beside its second DRC draw
below)::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS greipaldin_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with run final13's figures, which are release 1.1's::

    setup_slack_ns   0.018493, recorded as 0.018493
    hold_slack_ns    0.011097, recorded as 0.011097
    power_mw         264.14, recorded as 264.14
    cell_area_um2    15295, recorded as 15295
    wire_length_um   7.404e+05, recorded as 7.404e+05

Second draw of DRC windows
--------------------------

Release 1.1 ran the deck on a second draw of windows; runs final10 and
final11 had not. Beside the release runs, ``signoff run --only drc --seed
2 -j 4`` ran on each grade's layout, with its own ``--out``
(``build/grade1500/signoff/drc_seed2`` and ``build/signoff/drc_seed2``)::

    1,500 MHz:  PASS  drc          3 of 3 items passed, 1157 s
                  note: the deck ran on 114 of the die's 570 windows; --seed draws others
    1,400 MHz:  PASS  drc          3 of 3 items passed, 1172 s
                  note: the deck ran on 114 of the die's 570 windows; --seed draws others

Each draw found no marker outside the 17 rules that stock blocks break too,
which the check does not judge.

Earlier attempts
----------------

The release runs took three tries. On the first machine, the 1,500 MHz
release run was started twice beside another whole sign-off run, and both
times our own watchdog stopped it when free memory ran low (two whole
runs at once need more than the machine's 47 GB). The 1,400 MHz release
run then stopped with an ERROR in its sdc, exceptions, constrained and
clocks checks when the disk filled with old build folders; those were
removed. The machine was then replaced, with the builds of final10 and
final11 on it, so both runs were repeated as final12 and final13 and the
release runs above ran on their builds, one after the other.

Nothing is open under the release bars. What the release leaves to the chip
team is listed in the integration notes (open items).
