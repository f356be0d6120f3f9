Release run on run final7
=========================

``signoff run signoff/greipaldin_eq.toml -j 8 --release --out
build/signoff/release`` ran on run final7's build, in its clone of commit
cb4097c with runs/signoff.csv as final7's ``--record`` had written it. The
release bars fail any open item, and the record check compares this run's
figures with the recorded ones.

Verdict::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS greipaldin_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of run final7 passed again with the same figures, and the
record check found every recorded figure within its band::

    setup_slack_ns   0.015314, recorded as 0.015314
    hold_slack_ns    0.011524, recorded as 0.011524
    power_mw         264.83, recorded as 264.83
    cell_area_um2    15370, recorded as 15370
    wire_length_um   7.4308e+05, recorded as 7.4308e+05

The run took 47 minutes while the hand-off checks ran beside it. Nothing is
open under the release bars. What the release leaves to the chip team is
listed in the integration notes (open items).
