Whole sign-off run final3
=========================

``make signoff`` (the flow to GDS and the hand-off views, a whole ``signoff
run`` at ``-j 8``, then our own checks on the run's parasitics) on a clean
clone of commit 0bb14b9, which has the tap nets named apart from their
buffers (080a690). 51 minutes from the empty build folder.

Verdict: SIGNOFF FAIL, not signed off. Every check that failed did so only
on ``pending/*``: the final netlist now loads, and gatesim, equiv, rtl,
structure, crossings, power and parasitics pass on it, so their pending
rows (written for final2) had to go. The misses are those of final2 plus
the first drop figures.

Excerpt of the report::

    PASS  slack        42 of 42; setup_slack_ns=0.016653 (func, SS), hold_slack_ns=0.006442 (FF)
    PASS  electrical   13 of 13
    PASS  clocks       16 of 16
    FAIL  structure    6 of 7; fail pending/*: nothing fails under the pending row
    FAIL  crossings    12 of 13; fail pending/*: nothing fails under the pending row
    FAIL  equiv        6 of 7; fail pending/*: nothing fails under the pending row
    FAIL  gatesim      20 of 21; fail pending/*: nothing fails under the pending row
    FAIL  power        5 of 6; power_mw=263.55 (macros 212.45, clock 11.37, leakage 4.24)
    OPEN  ir           drop/VDD: 2.6633 % (at most 2), 18.6 mV at gen_histogram[0]...u_regfile.u_macro (5.26, 18)
                       drop/VSS: 10.739 % (at most 2), 75.2 mV at clock_hang_5_1 (176.31, 103.68)
    OPEN  routing      router_violations=290
    OPEN  drc          19: M6.S.2 4, V0.M1.AUX.3 5, V4.S 1, V5.S 7, V6.S 2
    OPEN  lvs          12 shorts: _017975_ to net8875, net8882 to net9006, ...
    SIGNOFF FAIL greipaldin_eq (not signed off): 17 passed; failed: gatesim, equiv, rtl,
      structure, crossings, power, parasitics; open: routing, ir, drc, lvs, record

Our own checks: the scan shift simulation (16 chains), the four-state reset
runs on the RTL and the netlist, hold-buffer area (3.45%), SLVT share (6.3%),
starting utilization (62.9%) and clock-path slew pass; the clock script
fails as in final2 (buffer group 17.0 ps and histogram group 31.3 ps off
schedule, limit 15 ps).

Drop at the assumed bumps
-------------------------

The ir check above feeds each net over all its M9 pins, since the
configuration gave no sources. A second run on the same database,
``signoff run --only power,ir`` with the feed points of the assumed bump
array (``scripts/power_sources.py``: 40 um per rail, 16 um pads on M9,
VSS shifted by half a pitch), gave:

=====  =========================================  =====================
net    worst                                      cells over 2% (14 mV)
=====  =========================================  =====================
VDD    5.25%, 36.8 mV at register file 0 of       1,082 of 306,596 pins
       histogram 3; cells 22.5 mV worst, 5.2 mean
VSS    11.77%, 82.4 mV at (176.31, 103.68) um;    27,664
       cells 7.6 mV mean
=====  =========================================  =====================

Diagnosis: the signoff's resistances give M8 and M9 the 0.4 ohm a square of
M7, so the mesh of one 1.6 um strap per net every 16 um has about 4 ohm a
square across the block, and the current of a bump (about 12 mA at 264 mW)
spreads through it with tens of millivolts of drop. The worst VSS cells lie
in the west arm's east end: the VSS M9 strap at x = 177.08 um stops 1 um
short of the notch's south edge, the west arm's M8 straps stop 1 um short
of the notch and missed its landing strap, which stood 0.53 um east of the
M9 centre, so that corner hung on the rails for 16 um.

Fix, in the grid stage (``flow/2_pdn.tcl``): M8 and M9 straps 1.92 um wide
every 8 um on each net, landing straps centred under their M9 straps
(the M8 straps then reach the one at the notch), and single-cut stacks of
the grid's own over the register files. See the record of the next run.
