Whole sign-off runs final14 and final15 (release 1.3)
=====================================================

Release 1.3 is the tapeout base. It adds spare cells for metal-only fixes,
gives VDD a strap at the row ends beside the notch's inner corner, builds
the 1,400 MHz core_clk tree two levels shallower, and adds a bench check
that catches mutant 25 at both periods. Function, RTL, pins, outline,
macros and the skew schedule's groups are release 1.2's. Both grades are
built from commit d68544b. Run final14 is ``make signoff
SIGNOFF_RECORD=--record`` on a clean clone of that commit from an empty
build folder: synthesis, the flow to GDS, the hand-off views, the whole
``signoff run`` at ``-j 8`` and our own checks. Run final15 is ``make
signoff GRADE=1500 SIGNOFF_RECORD=--record`` on a clean clone of commit
d866729, the same way. The only change between the two commits is in the
tree stage's placement of the host_clk and cfg_clk return buffers (below),
which leaves the 1,500 MHz grade as it was: its flow, run again at
d68544b, wrote the same final DEF (sha256 a81e6c40...), so run final15
stands for that commit. ``signoff run
--release`` then ran on each build (runs/release_final14.rst), and so did a
second draw of the sampled DRC deck.

Verdicts
--------

Run final14, the 1,400 MHz grade: **SIGNOFF PASS, 28 checks pass and none is open**. Excerpt::

    PASS  slack        42 of 42; setup_slack_ns=0.046717 (func, SS), hold_slack_ns=0.012374 (FF)
    PASS  clocks       16 of 16 items passed
    PASS  crossings    12 of 12 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           VDD and VSS, worst 1.5320 % (10.72 mV)
    PASS  power        267.0 mW on the workload, TT (macros 212.4 mW)
    PASS  lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, parasitics, grid, macros, sdc, constrained, exceptions, corners, size, placement, goals
    SIGNOFF PASS greipaldin_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run final15, the 1,500 MHz grade: **SIGNOFF PASS, 28 checks pass and none is open**. Excerpt::

    PASS  slack        42 of 42; setup_slack_ns=0.020910 (func, SS), hold_slack_ns=0.012191 (FF)
    PASS  clocks       16 of 16 items passed
    PASS  crossings    12 of 12 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           VDD and VSS, worst 1.6101 % (11.27 mV)
    PASS  power        283.7 mW on the workload, TT (macros 226.1 mW)
    PASS  lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, parasitics, grid, macros, sdc, constrained, exceptions, corners, size, placement, goals
    SIGNOFF PASS greipaldin_eq_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks, 9 of 9 (final14) and 9 of 9 (final15)::

    PASS scan-shift: SCAN SHIFT PASS: 16 chains of build/own/netlist.v
    PASS reset-x: RESET X PASS: rtl rtl/files.f
    PASS reset-x-netlist: RESET X PASS: netlist build/own/netlist.v
    PASS clock-schedule: PASS clock_schedule: mean core_clk insertion 338.9 ps, every limit and group met
    PASS hold-buffers: PASS hold_buffers: 4.19% of the cell area in hold buffers, limit 7%
    PASS slvt-share: PASS slvt_share: 19.9% of the cells are SLVT, limit 32%
    PASS start-utilization: PASS start_utilization: 63.0% of the L at the floorplan, target 63% within 1 point
    PASS clock-slew: PASS clock_slew: every clock-tree pin within its mode's limit in func shift at SS and FF
    PASS notch-wires: PASS notch_wires: no wire, via, cell origin or pin shape of build/flow/6_final.def in the notch

    PASS scan-shift: SCAN SHIFT PASS: 16 chains of build/grade1500/own/netlist.v
    PASS reset-x: RESET X PASS: rtl rtl/files.f
    PASS reset-x-netlist: RESET X PASS: netlist build/grade1500/own/netlist.v
    PASS clock-schedule: PASS clock_schedule: mean core_clk insertion 338.5 ps, every limit and group met
    PASS hold-buffers: PASS hold_buffers: 3.98% of the cell area in hold buffers, limit 7%
    PASS slvt-share: PASS slvt_share: 17.9% of the cells are SLVT, limit 32%
    PASS start-utilization: PASS start_utilization: 63.3% of the L at the floorplan, target 63% within 1 point
    PASS clock-slew: PASS clock_slew: every clock-tree pin within its mode's limit in func shift at SS and FF
    PASS notch-wires: PASS notch_wires: no wire, via, cell origin or pin shape of build/grade1500/flow/6_final.def in the notch

The clock script's report (SS, nominal, sign-off's parasitics)::

    final14 (1,400 MHz)
    domain             sinks   min_ps   max_ps  mean_ps  skew_ps
    core_clk           15323    330.3    350.1    338.9     19.9
    host_clk             832    335.0    340.1    337.5      5.1
    cfg_clk              549    342.9    347.2    344.2      4.3
    
    group              sinks   planned  measured worst_off     limit
    buffer                16     -60.0     -53.8     +10.5        15
    histogram             32     -60.0     -56.7      +8.6        15
    decision carry         8     +40.0     +39.8      -0.3        15

    final15 (1,500 MHz)
    domain             sinks   min_ps   max_ps  mean_ps  skew_ps
    core_clk           15323    330.5    349.9    338.5     19.5
    host_clk             832    330.1    336.6    333.7      6.5
    cfg_clk              549    335.4    339.0    337.4      3.5
    
    group              sinks   planned  measured worst_off     limit
    buffer                16     -60.0     -58.5      +6.6        15
    histogram             32     -60.0     -57.4      +8.0        15
    decision carry         8     +40.0     +41.0      +1.1        15

Before and after
----------------

Release 1.2's figures are those of runs final11/final13 (1,400 MHz) and
final10/final12 (1,500 MHz).

===========================================  =================  =================  =================  =================
figure                                       1.2, 1,400 MHz     1.3, final14       1.2, 1,500 MHz     1.3, final15
===========================================  =================  =================  =================  =================
sign-off verdict                             PASS, 28 checks    PASS, 28 checks    PASS, 28 checks    PASS, 28 checks
own checks                                   9 of 9             9 of 9             9 of 9             9 of 9
setup slack, func, SS                        +18.5 ps           +46.7 ps           +15.1 ps           +20.9 ps
hold slack, FF                               +11.1 ps           +12.4 ps           +14.0 ps           +12.2 ps
core_clk insertion, SS                       356.1 to 377.4 ps  330.3 to 350.1 ps  331.1 to 350.6 ps  330.5 to 349.9 ps
core_clk mean, skew                          363.3, 21.2 ps     338.9, 19.9 ps     340.1, 19.4 ps     338.5, 19.5 ps
groups worst off (buffer, histogram, carry)  5.9, 4.5, 0.5 ps   10.5, 8.6, 0.3 ps  7.3, 5.5, 1.4 ps   6.6, 8.0, 1.1 ps
worst clock-path slew, SS / FF               75.4 / 68.0 ps     78.3 / 67.0 ps     75.0 / 67.4 ps     74.9 / 67.5 ps
static drop, VDD / VSS                       1.39% / 1.55%      1.28% / 1.53%      1.94% / 1.61%      1.43% / 1.61%
power at the workload, TT                    264.1 mW           267.0 mW           282.2 mW           283.7 mW
macro power in it                            212.4 mW           212.4 mW           226.1 mW           226.1 mW
hold buffers                                 4.18%              4.19%              4.26%              3.98%
SLVT share                                   6.4%               19.9%              8.0%               17.9%
cells, routed, with spares                   107,105 (none)     109,028            108,511 (none)     109,151
cells, routed, without spares                107,105            107,660            108,511            107,783
cell area with spares                        15,295 um2         15,706 um2         15,453 um2         15,693 um2
cell area without spares                     15,295 um2         15,522 um2         15,453 um2         15,508 um2
wire length                                  740,400 um         751,916 um         778,172 um         780,241 um
router markers, DRC (sampled)                0, 0               0, 0               0, 0               0, 0
===========================================  =================  =================  =================  =================

Cells and cell area count every standard cell of the final DEF, spares and
tie cells included; the rows without spares leave out the 1,140 spare cells
(174.5 um2) and 228 tie cells (10.0 um2). The hold-buffer share, the SLVT
share, the power and the drop are measured with the spares in. The
leakage that the SLVT cells add is not measured for this release
(``make leakage`` was not run).

Spare cells
-----------

The new stage ``4_spares`` (``flow/4_spares.tcl``) runs after placement,
once the scan chains are stitched. It puts one cluster of the mix in
``spare_mix`` (four SDFHx1 registers and sixteen gates, with four TIELO
cells) at each point of a 22.68 um grid where four rows have room within a
third of the pitch: 57 clusters in both grades, 1,140 spare cells
(174.5 um2) and 228 tie cells (10.0 um2), 1.1% of the routed cells. At
placement the stage's report reads 99,615 cells (14,671 um2) with the
spares and 98,247 (14,487 um2) without at 1,400 MHz, and 100,577
(14,761 um2) and 99,209 (14,577 um2) at 1,500 MHz. Legalizing the
clusters moved no cell by more than 2.3 um. The hand-off's spare check passes on both final
layouts: every cluster complete and unconnected, and the largest distance
from a register to a complete cluster 22.4 um (1,400 MHz) and 22.5 um
(1,500 MHz), against the reach of 36 um. The floorplan document (spare
cells) derives the mix, the count and the reach, and names the cluster
beside each unit.

No sign-off setting was needed for the spares. Sign-off's checks read them
as they are: equivalence, the rtl and structure checks, crossings, gate
simulation, the electrical and slack checks and LVS all pass with the
spare registers' tied clocks and the open outputs (first seen in the
subset runs s1 and s3 below). Our own scan tools leave the spare registers
out of the chains by their names, and fail if one is on a chain.

The drop peak beside the notch
------------------------------

In release 1.2 the 1,500 MHz VDD drop peaked at 13.61 mV (1.94%) at
rebuffer2206 (176.6, 111.5) um, where the rows end at the notch's west
edge. VSS has a regular landing strap at x = 177.08 um, at the row ends
(177.12 um), but VDD's last strap stood at 169.08 um, so 8 um of VDD rail
were fed from one side, in rows that hold the sample pins' buffers and
registers and the clock root. The grid now needs each net within 2.7 um of
a row end at the notch (``landing_notch_end``, from the 3.5 mV that a rail
end may take at 33 uA/um).

The first version put the new VDD strap a third of the way back, at
174.456 um. In run final15a (the 1,500 MHz grade at commit 872bb82, SIGNOFF
PASS) the peak fell to 6.50 mV (0.93%), but on a map of 8 um bins its bin
(176 to 184 by 104 to 112 um) was still 0.09 mV above its highest
neighbour, since the rails there still ran 2.7 um past their last VDD
stack. The strap now stands at the row end, 1 um from the VSS strap
(``landing_notch_apart``), at 176.08 um.

=====================  ===========================  ===========================
figure                 1,400 MHz                    1,500 MHz
=====================  ===========================  ===========================
VDD worst, release     9.76 mV (1.39%) at           13.61 mV (1.94%) at
1.2                    (270.5, 56.4) um             (176.6, 111.5) um, beside
                                                    the notch
VDD worst, release     8.98 mV (1.28%) at          10.02 mV (1.43%) at
1.3                    (144.0, 140.1) um             (270.3, 56.4) um
VSS worst, release     10.88 mV (1.55%) at          11.28 mV (1.61%) at
1.2                    (279.1, 56.7) um             (5.3, 28.6) um
VSS worst, release     10.72 mV (1.53%) at         11.27 mV (1.61%) at
1.3                    (5.3, 28.6) um               (5.3, 28.6) um
VDD, 8 um bin of the   8.90 mV, a local maximum     13.61 mV, a local maximum
1.2 peak, release 1.2
VDD, the same bin,     3.74 mV, highest neighbour   3.96 mV, highest neighbour
release 1.3            4.63 mV: not a local maximum  5.06 mV: not a local maximum
=====================  ===========================  ===========================

In both grades the 8 um bin that held the 1.2 peak is no longer a local
maximum of the VDD map. One bin further south, at x 176 to 184 um and y 96
to 104 um, where the rows just above the inner corner end beside the long
arm's rows, the 1,500 MHz map keeps a local maximum of 5.06 mV (0.72%,
hold20312 at the row end at y = 103.4 um), 0.9 mV above its neighbours and
less than half the map's worst bin; within 30 um of it a point reads
6.62 mV. In the 1,400 MHz map the corresponding maximum lies a bin further
west (x 168 to 176 um, 4.63 mV, the core_clk root buffer). The VDD worst of
both grades is now away from the notch: at a buffer group leaf at (270.3,
56.4) um at 1,500 MHz, as in release 1.2's 1,400 MHz grade, and at another
buffer group leaf in the west arm at 1,400 MHz.

The maps are runs/drop_VDD.png and runs/drop_VSS.png (1,400 MHz) and
runs/drop_VDD_1500.png and runs/drop_VSS_1500.png, drawn from the runs'
voltage files by ``make pictures``. The figures in this section were read
from the same files by a short script outside the project (the worst pin
of each rail, and each 8 um bin's worst pin against its eight neighbours).

The 1,400 MHz tree's insertion
------------------------------

In runs final11 and final13 the latest unscheduled core_clk sink landed at
377.4 ps at SS, 2.6 ps under the specification's 380 ps, while the
1,500 MHz tree on the same floorplan reached 350.6 ps. We compared the two
final databases on sign-off's SS parasitics:

==============================  ===========================  ===========================
figure (SS, nominal)            1,400 MHz (final11)          1,500 MHz (final10)
==============================  ===========================  ===========================
unscheduled sinks               356.1 to 377.4 ps            331.1 to 350.6 ps
cells from the pin to a sink    11 or 12                     9 to 11
tree builder's latency          320.9 to 334.3 ps            294.3 to 307.3 ps
lane clock gates on the tap     west arm                     long arm east
slowest tap (buffers ahead)     west arm (0), out 128.5 ps   long arm east (0), out 136.5 ps
other taps' buffers ahead       3 and 4                      1 and 2
slowest tap to its latest sink  249 ps                       213 ps
latest sinks                    lane 12 slicer inputs at     histogram 0 registers at
                                x 138 to 140, y 132 to       x 4 to 7, y 1 to 2 um
                                135 um, 377.4 ps             (behind the gate's return
                                                             delay), 350.6 ps
==============================  ===========================  ===========================

The root chain is the same in both grades within 2 ps (the trunk delay
cell gives 20.4 and 21.0 ps). The transition limit made no difference: the
tree stage's slew repair sized up 38 clock buffers in each grade, and on
the routed layout it changed nothing on a path to the latest sinks. The
trim added no cell to the unscheduled tree in either grade; it changed only
group root chains, group leaves and the histogram gates' return chains.

The cause is the trunk's split. The trunk gives each part of the L its own
tap, and a sink goes to the tap of the part where it stands when the tree
stage starts. A lane's clock gate is one such sink. Placement left the
1,400 MHz grade's 16 lane gates by their enable logic in the west arm (x 170
to 176, y 118 to 138 um), so the west-arm tap took them and their 5,232
registers. The tree builder then moved every gate down to its registers in
the long arm (y near 56 um), so the west-arm tap's tree ran 70 to 107 ps
through two to four buffers to reach them, against 41 to 79 ps in the
1,500 MHz grade, whose gates were placed in the long arm. The tree builder
balances every branch to the slowest one, so the trunk padded the two other
taps with three and four buffers, and every register came out about 26 ps
later. ``flow/6_cts.tcl`` now counts a clock gate at the centre of its
registers when the trunk is split. In the 1,500 MHz grade the gates already
stood in the long arm, and its split is unchanged.

That alone did not hold. In run s3 the 1,400 MHz tree came out at 327.3 to
344.8 ps in the flow's timing, but in run final14a, built from the same
netlist on the grid with the VDD strap at the row end, the tree builder's
latency was 316.4 to 327.4 ps against s3's 292.6 to 305.7 ps, with the
same split and the same eleven levels, and the flow read 348.3 to 370.5 ps
at the end. Its latest registers sat behind the sample buffer's clock gate,
six cells below the long-arm-east tap, which the builder had padded to
match the lanes. The tree builder's latency thus moves by some 25 ps with
small changes of placement, which the trunk's delay cell (about 20 ps,
there to centre the registers in the 320 to 380 ps window) cannot follow.
The tree stage now measures the unscheduled registers after the delay cell
is placed, and takes the cell out again when the latest register would
otherwise stand less than 18 ps under 380 ps and the earliest stays more
than 10 ps above 320 ps without it. In run s4 the cell came out (registers
at 358.7 to 369.7 ps with its 19.4 ps at that stage), and the flow read
327.0 to 349.7 ps at the end. The 1,500 MHz tree keeps its cell.

The clock script's reading of run final14 (SS, nominal, sign-off's
parasitics) is 330.3 to 350.1 ps, mean 338.9 ps, skew 19.9 ps: the latest
unscheduled sink stands 29.9 ps under 380 ps, and the earliest 10.3 ps over
320 ps. At FF the mean is 199.1 ps (``make clock-insertion``). The groups
end within 10.5 ps (buffer), 8.6 ps (histogram) and 0.3 ps (decision carry)
of their offsets, the hold buffers take 4.19% of the cell area and the
worst clock-path slew is 78.3 ps at SS. The buffer group ends further from
its offset than in release 1.2 (10.5 against 5.9 ps, limit 15 ps). Its
root chain takes whole delay cells of about 18 ps, and at the tree stage
no cell left the group 9.2 ps early and one cell 8.9 ps late; the trim's
leaf steps then brought the flow's reading to 6.0 ps, which sign-off's
parasitics read as 10.5 ps. The 1,500 MHz tree (run final15)
keeps its trunk delay cell and reads 330.5 to 349.9 ps, as in release 1.2.

Mutant 25
---------

The bench's status check retries for up to 3 us, because a status snapshot
may be 2 us old, and that retry hid a HIST_BUSY that is wrong in two of
every three core_clk cycles whenever the snapshots drifted through the
right cycle within 3 us, as they did at 0.666 ns. ``idle_commands`` now
ends with reads at three consecutive core_clk phases of the snapshot, with
cfg_clk locked to 18 core cycles, and no read may differ from the model.
The verification plan (Mutants that survive) gives the traced case. With
the new check the mutant runs m25-1400 and m25-1500 (``--only
lock,design,bench,mutants,coverage`` at each period) caught 28 of the 30
mutants drawn over the whole design and 15 of 20 in control logic, mutant
25 among them, and the sign-off runs of both grades give the same: 93.3% (28 of 30) over the whole design and 75% (15 of 20) in control logic.
The seven survivors are those of release 1.2 at 1,400 MHz (2, 26, 99, 100,
105, 106, 109).

Decision runs
-------------

All ran on the working build, in the flow's own timing unless stated.

=========  =====================================================  ==============================================
run        change                                                 result
=========  =====================================================  ==============================================
s1         spares (57 clusters), the first notch strap            1,400 MHz: setup +1.0, hold +15.3 ps; insertion
                                                                  338.1 to 375.9 ps. Sign-off subset (placement,
                                                                  structure, crossings, LVS, grid, equivalence,
                                                                  electrical, parasitics, slack, macros, routing)
                                                                  passed with the spares in
s2         clock gates counted at their registers' centre         1,400 MHz insertion 328.4 to 345.8 ps, but a
                                                                  histogram leaf sized up to BUFx24 found no room
                                                                  nearer than 47.6 um and one group sink ended
                                                                  30.4 ps off its schedule
s3         the trim's legalization may move the changed cells'    groups within 3.7 ps; setup +3.5, hold +13.4 ps;
           neighbours                                             sign-off subset (design, bench, rtl, power, ir,
                                                                  clocks, gatesim) passed; final DEF equal to the
                                                                  clean build of 872bb82
final15a   clean build of 872bb82, 1,500 MHz, whole sign-off      SIGNOFF PASS, 28 checks; VDD peak beside the
                                                                  notch 6.50 mV, still 0.09 mV above its bin's
                                                                  neighbours
final14a   clean build of 872bb82, 1,400 MHz                      stopped during its sign-off run when the grid
                                                                  changed
final14b   clean build of 85d45dc (strap at the row end),         flow's insertion 348.3 to 370.5 ps; stopped
           1,400 MHz                                              before sign-off
s4         the trunk's delay cell taken out where the tree is     insertion 327.0 to 349.7 ps, groups within
           late by itself                                         7.0 ps, setup +7.6, hold +9.8 ps
final15b   clean build of ce4f211, 1,500 MHz, whole sign-off      FAIL: lvs and parasitics, two nets open (below);
                                                                  its 1,400 MHz twin was stopped before sign-off
final15    clean build of d866729, 1,500 MHz, whole sign-off      SIGNOFF PASS, own checks 9 of 9
final14c   clean build of d866729, 1,400 MHz, whole sign-off      SIGNOFF PASS, own checks 8 of 9: clock slew
                                                                  82.7 ps at the cfg_clk chain's input (below)
=========  =====================================================  ==============================================

Run final15b
------------

The 1,500 MHz build of commit ce4f211 failed two checks; every other check
that ran passed::

    FAIL  lvs          6 of 7 items passed
        fail opens: 2 of 117277 nets open: clock_group_histogram_gate_1_out (clock_group_histogram_gate_1_return_delay_0/A on M1 at 46.368 53.766 um does not reach clock_group_histogram_gate_1_branch_delay_0/A), clock_group_histogram_gate_1_branch_delay_net_0 (clock_group_histogram_gate_1_branch/A on M1 at 43.983 53.810 um does not reach clock_group_histogram_gate_1_branch_delay_0/Y)
    FAIL  parasitics   0 of 3 items passed
        fail SS: 2 of 117211 loaded nets have no or partial parasitics (unrouted or open?): clock_group_histogram_gate_1_branch_delay_net_0, clock_group_histogram_gate_1_out

In the trim's first upstream round the branch above eight histogram leaves
of gate 1 sat 11.6 to 14.2 ps late, and its delay chain lost a cell. That
placed no new cell, so the round did not route again, but the incremental
session had removed the detailed wires of the two nets whose pins changed
(the router's warning said so). The router had reported no marker, since
a net without wires has none, and the flow's extraction had warned that
the net was open. A round now routes again whenever a net of two pins or
more has no wires (``unwired_nets`` in ``flow/9_clock_trim.tcl``). The
1,400 MHz trim had left no such net, and its final DEF is the same at
ce4f211 and d866729 (sha256 17328f98... in both).

Run final14c
------------

The 1,400 MHz build of commit d866729 passed the sign-off command (SIGNOFF
PASS, 28 checks), but our clock-slew check failed on one pin::

    FAIL clock_slew/func/SS: 1 of 19098 pins over 80.0 ps, worst 82.7 ps
    over: clock_cfg_clk_return_delay_0/A 82.7 ps
    (the same in shift mode; FF 68.6 ps at an output buffer macro)

The cfg_clk port drives the first cell of its return delay chain
directly, with the neighbour's BUFx2 that the specification assumes. The
tree stage puts the return buffer and its chain at the root of the
cfg_clk tree, which the tree builder had put at (19.5, 5.9) um, 38 um of
wire from the pin at (0.0, 24.6) um. In release 1.2 the root lay 32 um
from the pin (1,400 MHz) and the pin passed; in run final15 it lies 26 um
away. The tree stage now moves the return buffer and its chain to the pin
when the root lies more than 30 um from it (``port_wire_reach``), and the
buffer then drives the long wire. That moved the 1,400 MHz cfg_clk return
buffer only; host_clk's roots lie 21 to 23 um from their pin in both
grades, and the 1,500 MHz cfg_clk root 26 um. Run final14 is the result:
the cfg_clk return buffer stands at the pin, and the worst clock-path slew is 78.3 ps at SS, at a tree buffer of the core_clk tree (67.0 ps at FF).

Slack against release 1.2
-------------------------

Every slack of run final14 is at or above release 1.2's (setup +46.7
against +18.5 ps, hold +12.4 against +11.1 ps). Run final15's setup slack
rose from +15.1 to +20.9 ps, and its hold slack fell from +14.0 to
+12.2 ps. The worst hold path at FF is, as in release 1.2, a scan-chain
step between two lanes' ``ffe_delay`` registers (lane 1 to lane 13; lane
13 to lane 14 in release 1.2), whose slack follows the two lanes' clock
arrivals and the hold repair's margin of 20 ps at global route and 3 ps in
the ECO. It is met by 12.2 ps.

The SLVT share rose from 6.4 to 19.9% (1,400 MHz) and from 8.0 to 17.9%
(1,500 MHz), under the 32% limit. In every build of this release the
timing repair at global route sized all cells together for slack and area
(its own report says so, about 15,700 threshold swaps), which in release
1.2 it had done on a smaller scale. Setup slack rose with it, and leakage
at TT rose from 4.24 to 4.43 mW (1,400 MHz, sign-off's power figures of
runs final11 and final14) and from 4.28 to 4.41 mW (1,500 MHz). The power
at the workload rose by 2.9 and 1.5 mW, of which the clock took 0.8 and
0.4 mW. We did not act on the share, since it serves slack and stays far
under its limit.

Not run or not checked
----------------------

``make leakage`` and ``make path-classes`` were not run on these layouts.
DRC is sampled (114 of 570 windows a draw, two draws a grade). The macros'
timing and power rest on typical-only views, so those figures are
estimates.
