Whole sign-off runs final10 to final13 (release 1.2)
====================================================

Release 1.2 holds both speed grades, built and signed off from one commit,
5f8ef81. Run final10 is ``make signoff GRADE=1500 SIGNOFF_RECORD=--record``
and run final11 ``make signoff SIGNOFF_RECORD=--record``, each on a clean
clone of that commit from an empty build folder: synthesis, the flow to
GDS, the hand-off views, the whole ``signoff run`` at ``-j 8`` and our own
checks. The machine that ran them was replaced before the release runs,
and their build folders went with it, so both runs were repeated on the
new machine as runs final12 (1,500 MHz) and final13 (1,400 MHz), with
the same figures (below). ``signoff run --release`` then ran on the builds
of final12 and final13 (runs/release_final12.rst). The RTL is release
1.1's, and the testbench is unchanged.

Verdicts
--------

Run final10, the 1,500 MHz grade: **SIGNOFF PASS**, 28 checks pass and
none is open. Excerpt::

    PASS  slack        42 of 42; setup_slack_ns=0.015104 (func, SS), hold_slack_ns=0.014021 (FF)
    PASS  clocks       16 of 16 items passed
    PASS  crossings    12 of 12 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed (deck on 114 of 570 windows)
    PASS  ir           2 of 2: VDD 1.9443 % (13.6 mV at rebuffer2206 (176.634, 111.51)), VSS 1.611 % (11.3 mV at (5.284, 28.56))
    PASS  power        282.2 mW on the workload, TT (macros 226.1 mW)
    PASS  lvs, equiv, rtl, structure, gatesim, parasitics, grid, macros, sdc, constrained, exceptions, corners, size, placement
    PASS  lock, design, bench, coverage, mutants, goals
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS greipaldin_eq_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks, 9 of 9::

    PASS clock-schedule: mean core_clk insertion 340.1 ps, every limit and group met
    PASS hold-buffers: 4.26% of the cell area in hold buffers, limit 7%
    PASS slvt-share: 8.0% of the cells are SLVT, limit 32%
    PASS start-utilization: 63.3% of the L at the floorplan, target 63% within 1 point
    PASS clock-slew: every clock-tree pin within its mode's limit in func shift at SS and FF
    PASS notch-wires: no wire, via, cell origin or pin shape of build/grade1500/flow/6_final.def in the notch
    PASS scan-shift, reset-x, reset-x-netlist

The clock script's report (SS, nominal, sign-off's parasitics)::

    domain             sinks   min_ps   max_ps  mean_ps  skew_ps
    core_clk           15323    331.1    350.6    340.1     19.4
    host_clk             832    336.5    344.4    340.7      7.8
    cfg_clk              549    336.3    340.6    338.6      4.3
    group              sinks   planned  measured worst_off     limit
    buffer                16     -60.0     -55.9      +7.3        15
    histogram             32     -60.0     -61.1      +5.5        15
    decision carry         8     +40.0     +41.4      +1.4        15

The worst clock-path transition is 75.0 ps at SS and 67.4 ps at FF in both
modes (limit 80 ps), at an output buffer macro's clock pin.

Run final11, the 1,400 MHz grade: **SIGNOFF PASS**, 28 checks pass and
none is open, with run final9's figures. Its final DEF is run final9's
(sha256 71acb9b1...), and so is its pin placement (``make check_pins``
passes on its floorplan). Excerpt::

    figures: bench_cycles_per_record=512 synth_cells=91708 die_area_um2=55171 core_area_um2=41077 cell_area_um2=15295 wire_length_um=7.404e+05 power_mw=264.14 period_ns=0.714 setup_slack_ns=0.018493 hold_slack_ns=0.011097
    PASS  ir           2 of 2: VDD 1.3949 % (9.76 mV at (270.486, 56.43)), VSS 1.5536 % (10.9 mV at (279.099, 56.7))
    SIGNOFF PASS greipaldin_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks passed 9 of 9, and the clock script's report is run
final9's (core_clk 356.1 to 377.4 ps, mean 363.3 ps, skew 21.2 ps; groups
within 5.9, 4.5 and 0.5 ps; clock-path transition 75.4 ps at SS).

The two runs went one after the other on this machine. Each
``--record`` added its own grade's rows to runs/signoff.csv, which now
holds both, and the file was committed from the two clones.

Runs final12 and final13: the same runs on a new machine
--------------------------------------------------------

Each run started from a fresh clone of 5f8ef81 with an empty build folder.
``make gds handoff GRADE=1500`` (cores 7 to 14) and ``make gds handoff``
(cores 0 to 6) ran side by side, 12:56 to 13:14 UTC on 25 December, at
the flow's fixed eight threads. ``make signoff GRADE=1500
SIGNOFF_RECORD=--record`` then ran (13:14 to 13:45), and after it ``make
signoff SIGNOFF_RECORD=--record`` (13:45 to 14:18); the sign-off command
itself took 30 and 31 minutes. Both verdicts::

    figures: bench_cycles_per_record=512 synth_cells=93114 die_area_um2=55171 core_area_um2=41077 cell_area_um2=15453 wire_length_um=7.7817e+05 power_mw=282.16 period_ns=0.666 setup_slack_ns=0.015104 hold_slack_ns=0.014021 timed_endpoints=89195 exceptions=25 excepted_endpoints=7105 max_delays_ns=15.666
    SIGNOFF PASS greipaldin_eq_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    figures: bench_cycles_per_record=512 synth_cells=91708 die_area_um2=55171 core_area_um2=41077 cell_area_um2=15295 wire_length_um=7.404e+05 power_mw=264.14 period_ns=0.714 setup_slack_ns=0.018493 hold_slack_ns=0.011097 timed_endpoints=89195 exceptions=25 excepted_endpoints=7105 max_delays_ns=15.714
    SIGNOFF PASS greipaldin_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks passed 9 of 9 in each, with the lines of final10 and
final11 (mean core_clk insertion 340.1 and 363.3 ps, hold buffers 4.26
and 4.18%, SLVT 8.0 and 6.4%). The drop lines are final10's and final11's
to the last digit (VDD 1.9443% at rebuffer2206 and VSS 1.611% at 1,500
MHz; VDD 1.3949% and VSS 1.5536% at 1,400 MHz), and so are the DRC
lines (0 markers on 114 of 570 windows). Each ``--record`` wrote
runs/signoff.csv equal, byte for byte, to the file that final10 and final11
had written. Run final13's final DEF has run final9's checksum (sha256
71acb9b1...); run final12's is 2752daf9..., which final10 did not note.

What changed for the 1,500 MHz grade
------------------------------------

The grade's first build to GDS (runs/grade1500_first.rst) placed its outer
pins from its own netlist, so 347 of the 546 signal pins stood elsewhere
than in the 1,400 MHz grade. The floorplan of any grade but 1,400 MHz now
takes every signal pin's box from ``flow/pins_1400.tcl``, which
``scripts/pin_places.py`` writes from the 1,400 MHz floorplan (``make
pins_1400``). ``make check_pins`` compares a floorplan with it, and the
landing checks run it on the 1,400 MHz floorplan with a negative case (one
pin moved by 48 nm). Both grades' floorplans of commit 5f8ef81 give the
same 546 pin boxes::

    pin_places: PASS: the 546 signal pins of build/grade1500/flow/1_floorplan.def equal flow/pins_1400.tcl

Probe p1 was the grade's build with those pins, before the trim change
below: ``signoff run --only slack,electrical,clocks`` and our own checks on
its parasitics. Sign-off's three checks passed::

    PASS  electrical   13 of 13 items passed, 477 s
    PASS  slack        42 of 42 items passed, 479 s
    PASS  clocks       16 of 16 items passed, 1890 s
    figures: period_ns=0.666 setup_slack_ns=0.015103 hold_slack_ns=0.013676

Our clock script failed two scheduled groups, and the other eight checks
passed::

    FAIL group buffer: u_sample_buffer.gen_macro[3].u_sram.u_macro/clk is +17.6 ps off its scheduled arrival, tolerance 15 ps
    FAIL group histogram: gen_histogram[1].u_histogram.gen_level[0].u_regfile.u_macro/wclk is +17.8 ps off its scheduled arrival, tolerance 15 ps

The flow's own figures had already shown it. The clock trim ended its six
rounds with 13 sinks outside its 5 ps window, making the same moves in
every round. The four register files of histogram 1 came out 14.8 to
17.8 ps late together. Their gate branch has a delay chain of two cells,
fitted on placement estimates at the tree stage, and the routed wire from
the branch to the histogram 1 row is long. The trim works only on group
roots, the gates' return chains and the leaves, and no leaf of these is
fast enough. In the buffer group, the sample buffer's macros 0 to 3 hang
one tree level deeper than the others and came out +4.8 to +13.1 ps, while
the root's centering step could not shorten the root chain by less than a
whole cell.

The trim now has a second set of rounds for what the first leaves
outside. It looks one level above the leaves. A cell whose group sinks all
sit outside the window on one side gets its delay chain flavoured or
resized, or itself sized and flavoured. A group whose sinks stay late
whatever that cell does loses one cell of its root chain, once, and the
leaf rounds that follow delay the rest. The 1,400 MHz build ends its first
rounds with nothing outside, so it never enters the new rounds. Its final
DEF kept run final9's checksum, in the working build and in run final11.

==========  ==========================================  =========================================
run         change                                      result (flow's figures)
==========  ==========================================  =========================================
p1          pins from the 1,400 MHz grade               groups +13.1 / +17.8 ps off (own check
                                                        on sign-off's parasitics +17.6 / +17.8);
                                                        setup +5.0 ps, hold +16.2 ps
t8          trim one level above the leaves             histogram within 4.6 ps; buffer still
                                                        +13.1 ps (no cell above it helps)
t9          and the root chain one cell shorter for     the root step undid it: the leaf rounds
            a group that stays late                     centred the root again (stopped)
t10         root centring left to the leaf chains       buffer within 4.6, histogram 4.7, carry
            once the root has moved                     0.8 ps; setup and hold as p1
==========  ==========================================  =========================================

The hand-off views are now named by grade (``greipaldin_eq_1500.*``), with
the cell still ``greipaldin_eq``. On run t10's layout the 1,500 MHz
hand-off checks passed 3 of 3 and their negative cases 4 of 4.

Before and after
----------------

==============================  ====================  ====================
figure                          final11 (1,400 MHz)   final10 (1,500 MHz)
==============================  ====================  ====================
verdict                         PASS (28 pass)        PASS (28 pass)
core_clk period                 714 ps                666 ps
setup slack, func, SS           +18.5 ps              +15.1 ps
hold slack, FF                  +11.1 ps              +14.0 ps
static drop, VDD / VSS          1.39% / 1.55%         1.94% / 1.61%
power at the workload (TT)      264.1 mW              282.2 mW
macro power in it               212.4 mW              226.1 mW
leakage the SLVT cells add      91 uW                 130 uW
core_clk insertion (own)        356.1 to 377.4 ps     331.1 to 350.6 ps
core_clk skew (own)             21.2 ps               19.4 ps
buffer / histogram group worst  5.9 / 4.5 ps off      7.3 / 5.5 ps off
decision carry group worst      0.5 ps off            1.4 ps off
worst clock-path slew, SS / FF  75.4 / 68.0 ps        75.0 / 67.4 ps
hold buffers                    4.18%                 4.26%
SLVT share                      6.4%                  8.0%
cells, synthesized              91,708                93,114
cells, routed                   107,105               108,511
cell area                       15,295 um2            15,453 um2
wire length                     740,400 um            778,172 um
global-route overflow           55                    80
router markers, every route     0                     0
==============================  ====================  ====================

The 1,400 MHz column is run final9's as well: run final11 wrote the same
final DEF (sha256 71acb9b1...) and sign-off read the same figures. The
leakage figure is ``make leakage`` on each run's final layout (TT, mean
leakage of each cell), and the global-route overflow is the router's
report as ``make congestion-map`` counts it.

The 1,500 MHz grade closed at 666 ps without any of the levers that the
1,400 MHz grade left unused beyond what synthesis and repair take by
themselves: the schedule's offsets, the macro places and the flow's
settings are those of the 1,400 MHz grade, and synthesis and repair at
the shorter period raised the SLVT share from 6.4 to 8.0% and the cells
by 1.3%. The worst path of each class is in the speed grades page. The
tightest classes are the sample buffer's window register into the lanes
and the lanes' FFE sums, at +5.0 and +6.3 ps in the flow's own timing,
which sign-off reads about 10 ps better.

Not checked
-----------

The 1,500 MHz grade's mutant check caught 27 of the 30 mutants drawn over
the whole design (bar 85%) and 15 of 20 in control logic, where the
1,400 MHz grade's caught 28 and 15: mutant 25 (the idle command step's
next value, bit 2 stuck at 1) survives at 0.666 ns and is caught at
0.714 ns by ``wide_values``. It was first read in run final12's notes.
A hand-made copy of the change failed seven bench runs at 0.714 ns and
none at 0.666 ns. The verification plan (Mutants that survive) gives the
likely cause, the clock ratio of the bench's cfg_clk to core_clk. The
bench is locked for this grade, so the miss stays listed there.

The 1,500 MHz grade's VDD drop rose from 1.39 to 1.94%, more than the
scaled macro power explains, and its worst point moved to a repair buffer
just west of the notch's inner corner (runs/drop_VDD_1500.png). A reading
of sign-off's VDD voltage files of runs final12 and final13 (each M1 node,
in tiles of 10 by 10 um) shows a local peak, not a rise of the whole grid:
the tiles' mean drop rose by 7.3% (median over the tiles), as the scaled
power gives, while the worst tile, x 170 to 180 and y 110 to 120 um,
went from 8.90 to 13.61 mV. That is the east end of the rows that stop
at the notch's west edge (x 178.2 um). The 1,500 MHz repair put a cluster
of BUFx5 buffers there (rebuffer6889 to rebuffer6930, two of them at the
worst point) beside two BUFx12f clock leaf buffers, and the instances in
x 170 to 178.2, y 108 to 115 draw 264 uW in sign-off's power report,
against 227 uW at 1,400 MHz. The next worst tile reads 10.62 mV (1.52%).
The DEF's straps (read from run final12's final DEF) show why: above
y = 110.04 um the easternmost VDD strap on M7 that reaches those rows is
at x = 169.08 um, about 8 um short of their ends, and the short VDD strap at
x = 175.064 um stops at y = 110.04 um, while a VSS strap runs the full
height at x = 177.08 um. The VDD rails there are fed from one side only.
No change was tried. DRC ran on two draws of sampled windows for each grade (114
of 570 windows each, the second with ``--seed 2`` beside the release runs,
runs/release_final12.rst); the other windows were not run. The trim's new
rounds were seen on the two cases above (a late gate branch and a late
tree branch), not on an early one. The histogram gates 0 and 2 return
registers end 6.6 and 6.7 ps after the core_clk mean in run final10, over
the trim's 5 ps window, which the new rounds do not take; the
specification bounds these unscheduled registers only by the 60 ps skew.
