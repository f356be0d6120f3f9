Release run on run final9
=========================

``signoff run signoff/greipaldin_eq.toml -j 8 --release --out
build/signoff/release`` ran on run final9's build, in its clone of commit
98b8c7f with runs/signoff.csv as final9's ``--record`` had written it. The
release bars fail any open item, and the record check compares this run's
figures with the recorded ones.

Verdict::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS greipaldin_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of run final9 passed again with the same figures, and the
record check found every recorded figure within its band::

    setup_slack_ns   0.018493, recorded as 0.018493
    hold_slack_ns    0.011097, recorded as 0.011097
    power_mw         264.14, recorded as 264.14
    cell_area_um2    15295, recorded as 15295
    wire_length_um   7.404e+05, recorded as 7.404e+05

The run took 54 minutes while the hand-off checks and a second draw of
DRC windows ran beside it. That draw (``signoff run --only drc --seed 2
--out build/signoff/drc_seed2``) passed on the same layout::

    PASS  drc          3 of 3 items passed, 1759 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others

Nothing is open under the release bars. What the release leaves to the chip
team is listed in the integration notes (open items).
