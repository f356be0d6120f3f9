Whole sign-off run final7 (release 1.0)
=======================================

Run final7 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
commit cb4097c, from an empty build folder: synthesis, the flow to GDS, the
hand-off views, the whole ``signoff run`` at ``-j 8`` and our own checks.
``signoff run signoff/greipaldin_eq.toml --release`` then ran on the same
build (runs/release_final7.rst). Its layout is the same file as that of
rebuild t1 (the final DEFs have the same checksum), which had tried the
route changes below before they landed.

Verdict
-------

SIGNOFF PASS, 28 checks pass and none is open. Excerpt::

    PASS  slack        42 of 42; setup_slack_ns=0.015314 (func, SS), hold_slack_ns=0.011524 (FF)
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed (deck on 114 of 570 windows)
    PASS  ir           2 of 2: VDD 1.1497 % (8.05 mV at (143.343, 140.13)), VSS 1.7114 % (12 mV at (279.126, 56.7))
    PASS  power        264.8 mW on the workload, TT (macros 212.3 mW)
    PASS  lvs, equiv, rtl, structure, crossings, gatesim, parasitics, grid, macros, clocks, sdc, constrained
    PASS  bench, coverage, mutants
    SIGNOFF PASS greipaldin_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks, 8 of 8 in the run::

    PASS clock-schedule: mean core_clk insertion 341.2 ps, every limit and group met
    PASS hold-buffers: 4.18% of the cell area in hold buffers, limit 7%
    PASS slvt-share: 7.0% of the cells are SLVT, limit 32%
    PASS start-utilization: 63.0% of the L at the floorplan, target 63% within 1 point
    PASS scan-shift, reset-x, reset-x-netlist, clock-slew

The notch check (``make notch-wires``) landed after cb4097c and was run on
this run's final DEF afterwards::

    read: 3808438 NETS shapes, 113126 SPECIALNETS shapes, 297074 cells, 620 pin shapes
    PASS notch_wires: no wire, via, cell origin or pin shape of .../6_final.def in the notch

The clock script's report (SS, nominal, sign-off's parasitics)::

    domain             sinks   min_ps   max_ps  mean_ps  skew_ps
    core_clk           15323    328.9    353.8    341.2     24.9
    host_clk             832    340.0    346.3    342.9      6.4
    cfg_clk              549    342.4    345.6    344.2      3.1
    group              sinks   planned  measured worst_off     limit
    buffer                16     -60.0     -59.2      +3.5        15
    histogram             32     -60.0     -59.9      -3.6        15
    decision carry         8     +40.0     +41.7      +1.8        15

Causes and fixes
----------------

Three changes separate this run from final6, all in commit 0afa9f0.

The DRC marker (V0.M1.AUX.3, one in final4, two in g3, one in final6) was
an M1 wire of the router that joined two pin-access vias on one cell pin
across the pin's stub, so M1 grew wider than the cell's own V0 on both
sides. The detailed router now keeps off M1 (``route_layers`` in
``flow/settings.tcl``), and pins are reached from M2. The final layout has
no M1 wire (final6 had 1,720 um), and the sampled deck finds no marker. The
deck reads 114 of 570 windows, so the absence of the M1 wires, not the
sample, is what rules the pattern out elsewhere. A second draw of windows
on the same layout (``signoff run --only drc --seed 2``) also passed::

    PASS  drc          3 of 3 items passed, 2144 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others

The tree stage's timing repair had taken the port buffer off
``cfg_rst_n``. Ports are buffered again after the repair (``ports buffered
after repair: 1``). In final6's time this change had been taken back,
because on a rebuild a clock-trim round then ended its incremental route
with 1,061 markers. Such a route only repairs inside its own windows. A
second ``detailed_route`` on that database brought it to 16 markers in 54 s
(the 12 macro-abutment spacings and 4 off-grid pins that the full route
leaves too, and that sign-off's routing check does not count). The trim
and ECO stages now route again while a route leaves more markers than the
full route did, up to four passes. In this run each of the three trim
rounds closed at its first pass::

    9_clock_trim: route pass 1, 16 markers, 16 after the full route

Before and after
----------------

==============================  ====================  ====================
figure                          final6                final7
==============================  ====================  ====================
verdict                         FAIL (26 pass)        PASS (28 pass)
setup slack, func, SS           +11.7 ps              +15.3 ps
hold slack, FF                  +10.6 ps              +11.5 ps
static drop, VDD / VSS          1.15% / 1.82%         1.15% / 1.71%
power at the workload (TT)      264.7 mW              264.8 mW
core_clk insertion (own)        328.0 to 351.2 ps     328.9 to 353.8 ps
buffer / histogram group worst  4.2 / 3.8 ps off      3.5 / 3.6 ps off
hold buffers                    4.17%                 4.18%
SLVT share                      7.0%                  7.0%
cells (routed)                  106,818               106,851
global-route overflow           64                    66
M1 wire                         1,720 um              0 um
DRC markers (sampled)           1                     0
port buffers                    cfg_rst_n bare        all buffered
==============================  ====================  ====================

Setup slack is below final4's +28.3 ps. The worst paths run inside the
lanes (FFE sums, slicer inputs) and in the sample buffer, between
unscheduled sinks. The tree stage repairs setup to a 10 ps margin and
global route to 5 ps, so the final slack lies near those margins, and
final4's extra margin came with a different clock structure (padded chains,
16.7% SLVT). We did not look further into which of the two made the
difference. No margin was traded for another class.

Not checked here: the deck ran on a sample of windows, and the macros'
timing and power rest on their typical-only views.
