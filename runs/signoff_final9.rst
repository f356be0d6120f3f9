Whole sign-off runs final8 and final9 (release 1.1)
===================================================

Run final9 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
commit 98b8c7f, from an empty build folder: synthesis, the flow to GDS, the
hand-off views, the whole ``signoff run`` at ``-j 8`` and our own checks.
``signoff run signoff/greipaldin_eq.toml --release`` then ran on the same
build (runs/release_final9.rst). Run final8, the same on commit 075387a,
failed one check, which the scan change of 98b8c7f fixed (below). Release 1.1 changes the floorplan's pins
and macro gaps, the clock trees and the abstract, not the function or the
RTL. The synthesized netlist is the same file as final7's.

Verdict
-------

SIGNOFF PASS, 28 checks pass and none is open. Excerpt::

    PASS  slack        42 of 42; setup_slack_ns=0.018493 (func, SS), hold_slack_ns=0.011097 (FF)
    PASS  crossings    12 of 12 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed (deck on 114 of 570 windows)
    PASS  ir           2 of 2: VDD 1.3949 % (9.76 mV at (270.486, 56.43)), VSS 1.5536 % (10.9 mV at (279.099, 56.7))
    PASS  power        264.1 mW on the workload, TT (macros 212.4 mW)
    PASS  lvs, equiv, rtl, structure, gatesim, parasitics, grid, macros, clocks, sdc, constrained, exceptions
    PASS  bench, coverage, mutants, goals
    SIGNOFF PASS greipaldin_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks, 9 of 9 in the run::

    PASS clock-schedule: mean core_clk insertion 363.3 ps, every limit and group met
    PASS hold-buffers: 4.18% of the cell area in hold buffers, limit 7%
    PASS slvt-share: 6.4% of the cells are SLVT, limit 32%
    PASS start-utilization: 63.0% of the L at the floorplan, target 63% within 1 point
    PASS clock-slew: every clock-tree pin within its mode's limit in func shift at SS and FF
    PASS notch-wires: no wire, via, cell origin or pin shape of build/flow/6_final.def in the notch
    PASS scan-shift, reset-x, reset-x-netlist

The clock script's report (SS, nominal, sign-off's parasitics)::

    domain             sinks   min_ps   max_ps  mean_ps  skew_ps
    core_clk           15323    356.1    377.4    363.3     21.2
    host_clk             832    357.8    364.5    360.8      6.7
    cfg_clk              549    358.0    360.4    359.4      2.4
    group              sinks   planned  measured worst_off     limit
    buffer                16     -60.0     -57.3      +5.9        15
    histogram             32     -60.0     -61.4      -4.5        15
    decision carry         8     +40.0     +39.5      -0.5        15

Run final8
----------

Run final8 failed only sign-off's crossings check (27 checks passed, and
our own checks passed 9 of 9)::

    FAIL  crossings    9 of 12 items passed
        fail synchroniser/u_config_transfer.acknowledge: u_readout_fifo.delivered_gray[0] reaches scan_out[15], which is no flip-flop
        fail qualified/u_config_transfer.holding_config: scan_out[0] takes u_config_transfer.holding_config with no select, enable or clock gate that follows from a listed synchroniser out of cfg_clk
        fail other/u_readout_stream.*: ... matches no crossing that an earlier entry has not taken

The chains are stitched by location, and the new macro and pin positions
moved every placement a little, so the host_clk chain now ended on a Gray
pointer of the readout FIFO and the cfg_clk chain on the configuration
holding register. Both launch crossings, and in the functional mode their
path to ``scan_out`` is a crossing that no entry allows. Final7's chains had
ended, by their placement, on a readout stream and a status transfer
register, which the crossing entry for ``scan_out`` named. The stitching now
chooses each chain's last register from what the settings allow for its
clock (``scan_chain_ends``): host_clk chains end in the readout stream,
cfg_clk chains in the register file and core_clk chains outside the FIFO
and the transfers (final8's core chains had ended on FIFO storage and a
status transfer guard register, which the check had let pass). The crossing
entry names the readout stream and the register file. Rebuild t7 with the
change passed ``signoff run --only crossings``, and run final9 followed.

Causes and fixes
----------------

Decision runs t2 to t7 rebuilt the layout in the working build while the
changes below were made. Their figures are the flow's own (its extraction,
not sign-off's).

**Pins at the notch's inner corner.** ``core_clk`` (M5) and ``core_rst_n``,
``sample_valid`` and ``sample_ready`` (M4) were placed at typed offsets
from the notch corner (0.6, 2.0 and 3.0 um), which are not on their layer's
tracks, and the router marked each with a RightWayOnGridOnly marker. The
floorplan now puts every hand-placed pin on the nearest track of its layer,
read from the database's track grid (``on_track`` in
``flow/1_floorplan.tcl``), and the sample data bits use the same query in
place of the typed 48 nm pitch. The pins moved by 12 to 24 nm
(``core_clk`` to x = 178.812 um, ``core_rst_n`` to y = 102.636 um). The
abstract's read-back now also checks that every signal pin's centre line
lies on a track of its layer. On final7's views it named exactly these
four pins (runs/handoff_views.rst).

**Abutting buffer macros.** The 12 spacing markers stood at the six
back-to-back edges of the SRAM rows. Each macro moves onto its tracks toward
its pin channel, so back-to-back neighbours move apart, by 8 nm at two
edges and 56 nm at four in final7. The SRAM's obstruction covers its
outline on M1 to M4 and is wide metal, so 8 nm broke the 18 nm spacing of
M1 to M3 (one marker a layer) and both gaps broke the 72 nm that M4 needs
beside wide metal. A gap of zero would have merged the obstructions, but
the track move cannot keep both pin edges on their tracks with the macros
touching (the gap that does is 8 nm plus a whole number of 48 nm pitches).
The SRAM pairs now start 72 nm apart and end 104 nm apart. The register
files need no gap, since their M4 obstruction stops 100 nm inside the
outline and their 24 nm gaps meet M1 to M3's 18 nm. The floorplan stage
measures every back-to-back edge against the spacing that the technology
gives for the shapes' width and run (``back-to-back macro edges: 11, the
tightest 24 nm apart on M1 against 18 nm needed``) and stops on a short one.
The doc/floorplan.rst section on macros has the reading.

Markers, the flow's own count, in every route of run final9::

    8_route: 0 markers
    9_clock_trim: route pass 1, 0 markers
    9_clock_trim: route pass 1, 0 markers

The hold ECO found nothing to change, so it did not route.

The trim and ECO routes now repeat until no marker is left (up to four
passes), not until they match the full route's count. Each closed on its
first pass.

**Global-route overflow.** Final7 ended global route with 66 overflow
tracks on 61 gcell edges. Rebuild t2, with the pin and macro changes alone, ended
with 40, and run final9, whose scan chains and so whose placement differ
again, ends with 55 on 51 edges. The congestion map (``make congestion-map``,
runs/congestion_map.png, from this run) shows where they lie::

    congestion_map: 49 items (39 H, 10 V), overflow 55 (H 45, V 10), 17 clusters
    cluster  bbox (um)                          items overflow     H/V
    1        (91.77, 127.11)-(93.48, 136.80)       24       24    24/0
    2        (176.70, 99.75)-(178.41, 103.17)       7       12     8/4
    3        (136.23, 30.78)-(136.80, 33.06)        3        3     3/0
    4 to 17  single gcells in the long arm's logic, 1 or 2 each

The notch corner is the one place where the pin changes touch the cause.
There, every sample, handshake and clock net must leave through the 1.07 um
margin between the top of the sample buffer row (y = 100.99 um) and the
notch's south edge, or over the macros on M6, since the macros block M1 to
M4. The corner gcell takes the wires of the sample data bits that head west
and those of the pins on the notch's west edge. Moving the four corner pins
onto their tracks did not remove it (19 in final7, 15 in t2, 12 in
final9).
The largest cluster lies over the easternmost register file of the histogram
2 and 3 row. The wires from that file's hold buffers, which stand in the
rows east of the row because its pin channel has no rows, cross the macro
on M6, the only horizontal layer that it leaves free. The macro gaps do not
touch either cause, so both are recorded here. Detailed routing resolves
every one of them, with no marker.

**Clock-path transition.** The constraints set no clock transition limit,
so the clock-slew check could not fail. Both modes now limit every clock
path to 80 ps, derived in doc/floorplan.rst (clocking), and the check fails
without a limit (new negative case ``clock-slew-unlimited``). Final7's
trees reached 127.7 ps at SS on sign-off's parasitics, at the leaves that
drive macro clock pins (25 fF each) over up to 80 um of wire, where the
trim had picked small leaves for delay. With the limit in the constraints,
the tree builder built denser trees (1,194 cells named as clock buffers
after t2's tree stage, 1,048 after final7's), and the core_clk insertion rose by about 17 ps.
The tree stage then sizes every clock buffer up to 70 ps at SS on its
estimates (38 buffers in final9). The estimate of a long leaf wire to a macro
is slower than the routed wire, so the far output buffer macros arrived
23 ps early after routing, and the trim could no longer make them late with
a small leaf. The trim now adds a delay chain ahead of such a leaf
(in final9 one cell for each of the four far output buffer leaves, which
were 8 to 14 ps early). The decision carry group's root drove a wire that read 83.5 ps on
the routed layout of t2 with the largest buffer, and now gets a repeater
halfway along it (in final9 too). Sign-off's extraction read final7's slowest clock nets up
to 4.3 ps slower than the flow's (127.7 against 123.4 ps), so the trim keeps
every extracted clock net at 74 ps or less.

Our clock-slew check on sign-off's parasitics, final9::

    func SS: 19086 clock-tree pins, worst 75.4 ps at u_output_buffer.gen_macro[0].u_sram.u_macro/clk
    func FF: 19086 clock-tree pins, worst 68.0 ps at u_output_buffer.gen_macro[0].u_sram.u_macro/clk
    shift SS and FF: the same trees and the same figures

The denser trees moved the unscheduled core_clk insertion from 328.9 to
353.8 ps (final7) to 356.1 to 377.4 ps. That stays inside the
specification's 320 to 380 ps, 2.6 ps under the top. The trunk's delay cell,
which centred final7's trees in the window, now places them high in it; we
left it, since without it the window's low end would be as close.

Decision runs
-------------

======  =========================================================  ============================================
run     change                                                     result (flow's figures)
======  =========================================================  ============================================
t2      pins on tracks, macro gaps, 80 ps limit, tree sizing       0 markers; overflow 40; buffer group 23.4 ps
                                                                   off; the carry root's net 83.5 ps at SS
t3      trim from t2's route with leaf delay chains                groups within 4.9 ps after three rounds
t4      repeaters on the routed tree                               stopped in the trim: the repeater was looked
                                                                   up by a name that the insertion had changed
t5      repeater found through its load                            groups within 4.9 ps; worst clock net 77.1 ps
t6      trim target 74 ps                                          groups within 4.9 ps; worst 74.6 ps at SS;
                                                                   setup +6.2 ps, hold +12.2 ps
final8  whole sign-off of 075387a                                  FAIL, crossings only (above); clock slew
                                                                   75.1 ps SS, 67.5 ps FF (own check)
t7      chain ends by the settings                                 crossings passes; setup +12.4 ps, hold
                                                                   +13.3 ps; groups within 5.0 ps
======  =========================================================  ============================================

Before and after
----------------

==============================  ====================  ====================
figure                          final7                final9
==============================  ====================  ====================
verdict                         PASS (28 pass)        PASS (28 pass)
setup slack, func, SS           +15.3 ps              +18.5 ps
hold slack, FF                  +11.5 ps              +11.1 ps
static drop, VDD / VSS          1.15% / 1.71%         1.39% / 1.55%
power at the workload (TT)      264.8 mW              264.1 mW
core_clk insertion (own)        328.9 to 353.8 ps     356.1 to 377.4 ps
core_clk skew (own)             24.9 ps               21.2 ps
buffer / histogram group worst  3.5 / 3.6 ps off      5.9 / 4.5 ps off
decision carry group worst      1.8 ps off            0.5 ps off
worst clock-path slew, SS / FF  127.7 / 85.7 ps       75.4 / 68.0 ps
hold buffers                    4.18%                 4.18%
SLVT share                      7.0%                  6.4%
cells (routed)                  106,851               107,105
cell area                       15,370 um2            15,295 um2
global-route overflow           66                    55
router markers, full route      16                    0
router markers, trim and ECO    16                    0
notch-corner pins on tracks     0 of 4                4 of 4
==============================  ====================  ====================

Hold slack is 0.4 ps below final7's. The worst hold path at FF runs from
the LMS adapter's feedback stage into a lane's scan input, and the repair
works to a 5 ps margin at the tree stage, so its final figure follows the
new trees and placement within that margin. Nothing was traded for it:
setup rose by 3.2 ps and the hold-buffer share stayed at 4.18%. The VDD
drop rose from 1.15 to 1.39%. Its worst point is now a leaf buffer of the
buffer group's tree under the sample buffer row, one of the leaves that
were sized up for the transition limit; we did not look further. Both
rails stay under 2%.

Not checked here: the deck ran on a sample of windows (a second draw is in
runs/release_final9.rst), and the macros' timing and power rest on their
typical-only views.
