Whole sign-off run final6 (release 1.0)
=======================================

Run final6 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
commit 04ee446, from an empty build folder: synthesis of the RTL with the
DROPPED_COUNT fix, the grid with macro supply straps, channel and band
landing straps, the clock groups on trees of their own with the trim stage,
GDS, hand-off views, the whole ``signoff run`` at ``-j 8`` and our own
checks. The first sign-off pass was stopped after a few minutes and run
again in the same folder with the clone pulled to e0475cf, whose changes
are the pending rows, records and documents and touch no stage (the
content-hash stamps reran nothing). The hand-off views of this run are the
old ones (``make handoff`` of 04ee446); the new hand-off scripts landed
after it.

Verdict
-------

SIGNOFF FAIL, not signed off: 26 checks pass, electrical fails on one port
buffer, drc is open. Excerpt::

    PASS  slack        42 of 42; setup_slack_ns=0.011743 (func, SS), hold_slack_ns=0.01058 (FF)
    FAIL  electrical   12 of 13: port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n
    PASS  clocks       16 of 16
    PASS  routing      6 of 6
    PASS  ir           2 of 2: VDD 1.15% (8.0 mV), VSS 1.82% (12.7 mV)
    PASS  lvs, equiv, rtl, structure, crossings, gatesim, parasitics, grid, macros, sdc, constrained
    PASS  power        power_mw=264.73
    PASS  bench, coverage, mutants (28 of 30, 15 of 20)
    OPEN  drc          rule/V0.M1.AUX.3: 1 at (185.19, 26.59) (deck on 114 of 570 windows)
    SIGNOFF FAIL greipaldin_eq (not signed off): 26 passed; failed: electrical; open: drc

Our own checks, 8 of 8::

    PASS clock-schedule: mean core_clk insertion 340.1 ps, every limit and group met
    PASS hold-buffers: 4.17% of the cell area in hold buffers, limit 7%
    PASS slvt-share: 7.0% of the cells are SLVT, limit 32%
    PASS start-utilization: 63.0% of the L at the floorplan
    PASS scan-shift, reset-x, reset-x-netlist, clock-slew

The clock script's report (SS, nominal, sign-off's extracted parasitics)::

    domain             sinks   min_ps   max_ps  mean_ps  skew_ps
    core_clk           15323    328.0    351.2    340.1     23.2
    host_clk             832    338.2    344.8    341.2      6.6
    cfg_clk              549    342.1    345.3    344.0      3.2
    group              sinks   planned  measured worst_off     limit
    buffer                16     -60.0     -59.4      +4.2        15
    histogram             32     -60.0     -60.7      -3.8        15
    decision carry         8     +40.0     +41.4      +1.5        15

Causes and what followed
------------------------

The timing repair of the tree stage took the input buffer off
``cfg_rst_n`` after the stage had buffered every port. In final4 the port
kept its buffer; in the rebuilt clock stages nothing after that repair
buffers the ports again. Commit 911471b buffered bare ports again after the repair. On a clean
rebuild for the landing checks that one extra buffer changed the layout
enough that the third round of the clock trim ended its incremental route
with 1,061 router markers (M1 spacing to the rails near the notch corner),
and the routing check failed, so the change was taken back (d096749). The
trim's incremental routes do not always close within a round (run final6's
first round ended with 3,001 markers, which its second round's route
cleared); the stage should route again until the markers are gone before
the port fix returns.

The DRC marker is the same rule as in final4 and g3, at a new place,
because the deck runs on a sample of windows. The router joins two
pin-access vias on one cell pin by an M1 segment across the pin's
horizontal stub, which makes M1 wider than the cell's own V0 on both sides.
The router does not see V0, which lies inside the cell. No stage fixes it
yet, and signoff/pending lists it.

Before and after
----------------

==============================  ====================  ====================
figure                          final4                final6
==============================  ====================  ====================
setup slack, func, SS           +28.3 ps              +11.7 ps
hold slack, FF                  +14.1 ps              +10.6 ps
static drop, VDD / VSS          3.58% / 6.29%         1.15% / 1.82%
power at the workload (TT)      266.2 mW              264.7 mW
core_clk insertion (own)        338.1 to 360.9 ps     328.0 to 351.2 ps
buffer / histogram group worst  21.9 / 17.2 ps off    4.2 / 3.8 ps off
hold buffers                    4.47%                 4.17%
SLVT share                      16.7%                 7.0%
cells (routed)                  107,212               106,818
global-route overflow           29                    64
DRC markers (sampled)           1                     1
==============================  ====================  ====================

Setup slack fell by 16.6 ps. The worst paths are between lane registers,
not through the clock groups or the grid. The new clock structure moved
the mean of the unscheduled sinks and the SLVT share fell from 16.7% to
7.0%, since the old padded chains and their repair are gone; we did not
give margin away on purpose, and the run record of the next whole run
should look at these paths. ``signoff run --release`` was not run, since
the run failed and drc is open, so its bars cannot pass.
