Whole sign-off run final2
=========================

The same steps as final1 (``make gds``, a whole ``signoff run``, then
``make own-checks`` on the run's parasitics), on a clean clone of commit
b1c6dbe, which names the clock chains' nets apart from their buffers.

Verdict: SIGNOFF OPEN, not signed off. Seventeen checks pass, slack and
electrical among them, and every check that does not pass is on the pending
list with its figure.

Excerpt of the report::

    PASS  slack        42 of 42; setup_slack_ns=0.018616 (func, SS), hold_slack_ns=0.0034 (FF)
    PASS  electrical   13 of 13
    PASS  clocks       16 of 16; clock_latency_ns=0.3391 clock_skew_ns=0.0632 port_skew_ns=0.0388
    OPEN  rtl          final.v:404127: Cannot add cell `\clock_tap_long_arm_east' because a signal
                       with the same name was already created
    OPEN  parasitics   3 of 114324 loaded nets: clock_tap_long_arm_east, clock_tap_long_arm_west,
                       clock_tap_west_arm
    OPEN  routing      router_violations=290
    OPEN  drc          drc_violations=19: V5.S.1-2-3 7, V0.M1.AUX.3 5, M6.S.2 4, V6.S.1-2-3 2, V4.S.1-2-3 1
    OPEN  lvs          12 shorts: _017975_ to net8875, net8882 to net9006, ...
    SIGNOFF OPEN greipaldin_eq (not signed off): 17 passed

Our own checks gave the same figures as in final1: every check passes but
the clock script, whose buffer group is 17.0 ps and histogram group 31.3 ps
off schedule (limit 15 ps).

Diagnosis and fix
-----------------

The hang-point nets no longer share their buffers' names, and the 81
unextracted nets of final1 are gone. Three trunk taps still did, so the
netlist reader stopped again and seven checks judged nothing. Commit
080a690 names the tap nets apart too, and the clock stage rerun from a clean
clone gives the same tree with no cell and net of one name in its DEF. No
whole run has read that netlist yet.

Not checked
-----------

IR drop (power did not run), gatesim, equiv, rtl, structure and crossings on
the final netlist, and ``--record``.
