# Greipaldin-EQ

Greipaldin-EQ is the PAM4 equalization emulator of one acquisition channel
of a real-time serial-link analyzer. It takes stored records of 8,192
eight-bit samples at 16 samples per cycle, equalizes them with a 3-tap CTLE,
a 5-tap adaptive FFE and a one-tap lookahead DFE, and sends the decisions
east, the stored slicer inputs and histograms to the host over AXI4-Stream,
at 1.4 GHz (22.4 GBd) or, in its second speed grade, at 1.5 GHz (24.0 GBd).
It is a flat, L-shaped ASAP7 block of about 109,000 cells and 32 SRAM
macros, with 1,140 spare cells for metal-only fixes.

<img src="runs/routed_layout.png" alt="Routed layout" width="360">

The routed layout of run final19 (release 1.4, 1,400 MHz), without the
supply mesh: cell density in grey, macros in blue, the clock nets in white,
the three scheduled groups in orange (buffer), green (histogram) and
magenta (decision carry), and the 57 spare cell clusters in cyan frames.
The notch at the northeast belongs to the acquisition memory controller.
The drop maps of the same run are `runs/drop_VDD.png` and
`runs/drop_VSS.png`. The 1,500 MHz grade's layout and drop maps (run
final18) are `runs/routed_layout_1500.png`, `runs/drop_VDD_1500.png` and
`runs/drop_VSS_1500.png`.

## Releases

Each release is rebuilt from its commit by `make signoff` in a clean
checkout, and its record is in `runs/`.

| version | commit | signing run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | cb4097c | final7 (`runs/signoff_final7.rst`, `runs/release_final7.rst`) | SIGNOFF PASS, 28 checks; `--release` PASS | first sign-off of the 1,400 MHz block |
| 1.1 | 98b8c7f | final9 (`runs/signoff_final9.rst`, `runs/release_final9.rst`) | SIGNOFF PASS, 28 checks; `--release` PASS | pins of the notch corner on their tracks, a gap between back-to-back SRAMs, no router marker in any route, an 80 ps clock-path transition limit in both modes with trees built to it, scan chains that end on no crossing register, and an abstract that reads as an L with the kit's technology LEF unchanged; the outer pins moved with the macros (new pin table) and the core_clk insertion rose by 22 ps; function and RTL as in 1.0 |
| 1.2 | 5f8ef81 | final11 and final13 (1,400 MHz), final10 and final12 (1,500 MHz) (`runs/signoff_final10.rst`, `runs/release_final12.rst`) | both grades SIGNOFF PASS, 28 checks each; `--release` PASS for both | the 1,500 MHz grade signed off beside the 1,400 MHz one, with the 1,400 MHz grade's pins and outline; the clock trim trims a level above the leaves where the leaves cannot; hand-off views named by grade; the 1,400 MHz grade's layout is release 1.1's (same final DEF) |
| 1.3 | d68544b | final14 (1,400 MHz), final15 (1,500 MHz) (`runs/signoff_final14.rst`, `runs/release_final14.rst`) | both grades SIGNOFF PASS, 28 checks each; `--release` PASS for both | the tapeout base: 57 clusters of spare cells for metal-only fixes, with a listing in the hand-off; a VDD strap at the row ends beside the notch's inner corner; clock gates counted at their registers when the trunk is split, and the trunk's delay cell left out where the tree is late by itself (1,400 MHz insertion about 25 ps earlier); a bench check that catches mutant 25 at both periods; function, RTL, pins, outline, macros and groups as in 1.2 |
| 1.4 | 7810c8b | final19 (1,400 MHz), final18 (1,500 MHz) (`runs/signoff_final19.rst`, `runs/release_final19.rst`) | both grades SIGNOFF PASS, 28 checks each; `--release` PASS for both | the configuration transfer repaired: an acknowledged command always stands in record control, which holds the next record until it has taken effect, configuration never waits behind a command, COUNTER_CLEAR counts from its acknowledge, and the core takes the holding register only while its synchronized request is high; the status snapshot runs through a core reset; a bench run that fails on 1.3's RTL for each case; a second trunk delay cell where the tree would start under 320 ps; the 1,400 MHz grade holds the frozen pin file as the 1,500 MHz grade does; pins, outline, macros and groups as in 1.3 |

## Release 1.4

Version 1.4 repairs the configuration and status transfers, released from
commit 7810c8b with both speed grades. Run final19 is `make signoff
SIGNOFF_RECORD=--record` of the 1,400 MHz grade from an empty build
folder on a clean clone of that commit: **SIGNOFF PASS**, 28 checks and
none open, our own checks 9 of 9. Run final18 is `make signoff GRADE=1500
SIGNOFF_RECORD=--record` on a clean clone of commit b2f9480: **SIGNOFF
PASS**, 28 checks and none open, our own checks 9 of 9. The one change
between the two commits holds the 1,400 MHz grade's pins, and the
1,500 MHz flow at 7810c8b wrote the same final DEF as run final18 (sha256
3f3f5c2a...). `signoff run --release` then ran on each build, and a second draw of the
sampled DRC deck (`--seed 2`) on each layout: both release runs gave
SIGNOFF PASS with 29 checks (record 16 of 16), and both draws passed
(`runs/release_final19.rst`). A chip balanced to release 1.3 must
move its taps later (integration notes, Insertion delay). The commits after
7810c8b change documents, records and pictures only, and a trial of the
landing checks on a clean clone of 968bb4c passed 16 of 16 steps in 38
minutes. `signoff/pending` is empty.
`runs/signoff_final19.rst` has the defects, the fix, the bench's evidence
on release 1.3's RTL, the report lines, the before-and-after table against
release 1.3 and the runs that failed on the way, and `runs/signoff.csv`
both grades' recorded figures. Pins, outline, macros and the skew
schedule's groups are release 1.3's. No ECO or metal-only patch was
written for this change: the RTL change went through a new layout of both
grades, so the tree holds no ECO script that the layout no longer needs.

What changed:

- The configuration transfer (`rtl/config_transfer.sv`,
  `rtl/record_control.sv`): a COMMAND write is acknowledged only once the
  core has taken the command, and record control, which queues one command
  behind the running one, holds the next record while a start, a restart,
  or a stop with counting on, has not taken effect. A configuration-only
  transfer never waits, so configuration written behind a waiting command
  reaches the core at once. COUNTER_CLEAR zeroes the counts as the core
  takes it. The core takes the holding register only while its
  synchronized request is high, so a cfg reset can no longer let it sample
  the register while the cfg side reloads it.
- The status transfer (`rtl/status_transfer.sv`) is reset by the cfg reset
  on both sides and runs on through a core reset, so STATUS shows
  CORE_READY clear and RECORD_COUNT zero within 2 us of a core reset.
- The bench's new run `command_transfer` covers each case. Each of its four
  parts failed on release 1.3's RTL and passes now, and a checker on the
  transfer's handshake runs in `tb/run_bench.sh`.
- The specification, interface specification and integration notes say
  which record sees a write (70 ns after `reg_ack`), and close fourteen
  points that a reader had to guess, among them the DROPPED_COUNT windows
  around resets, the clock range and the resets' effects on waiting
  commands.
- The tree stage adds a second trunk delay cell where the earliest
  register would lie less than 10 ps above 320 ps, which the 1,500 MHz
  tree of run final17 missed by 3.8 ps. Both grades take the frozen pin
  file, since the 1,400 MHz floorplan had placed its pins afresh for the
  new netlist in run final16.

| target | specification | 1,400 MHz, run final19 | 1,500 MHz, run final18 | state |
|---|---|---|---|---|
| core_clk period at SS, 5% OCV, func | 714 ps / 666 ps | setup slack +20.1 ps | setup slack +18.3 ps | met |
| hold at FF, both modes | 0 ps | +12.5 ps | +12.4 ps | met |
| throughput | 512 cycles a record | 512 (22.4 GBd) | 512 (24.0 GBd) | met |
| size | about 80,000 cells | 91,392 synthesized, 108,889 routed (107,521 without spares) | 93,387 synthesized, 108,913 routed (107,545 without spares) | inside the accepted range |
| starting utilization of the L | 63% | 63.0% | 63.4% | met |
| die area (goal fixed at RTL freeze) | at most 55,171 um2 | 55,171 um2 | 55,171 um2 | met |
| insertion delay at SS, unscheduled core_clk sinks | 320 to 380 ps | 338.7 to 357.9 ps, mean 345.1 ps | 334.3 to 352.7 ps, mean 343.4 ps | met |
| unscheduled skew within a domain | 60 ps | core 19.1, host 10.1, cfg 3.8 ps | core 18.4, host 9.9, cfg 4.1 ps | met |
| scheduled groups within 15 ps | 15 ps | buffer 9.6, histogram 5.5, carry 0.4 ps | buffer 11.3, histogram 5.9, carry 0.9 ps | met |
| hold buffers at FF | under 7% of cell area | 4.38% | 3.86% | met |
| SLVT share | at most 32% | 16.4% | 7.7% | met |
| clock-path transition, both modes (our limit, `constraints/`) | 80 ps | 74.7 ps at SS, 67.2 ps at FF | 75.0 ps at SS, 67.5 ps at FF | met |
| port budgets and skew at port registers | as the specification | clocks 16 of 16 | clocks 16 of 16 | met |
| slew, capacitance, port buffers | Liberty and SDC | 13 of 13 | 13 of 13 | met |
| router markers (full, trim and ECO routes), LVS | none | 0 in every route; lvs passes | 0 in every route; lvs passes | met |
| DRC | no marker | 0 (sampled windows, two draws) | 0 (sampled windows, two draws) | met |
| static IR drop at the assumed bumps | 2% per rail | 1.66% VDD, 1.52% VSS | 1.57% VDD, 1.60% VSS (macro power scaled with the clock) | met |
| equivalence, structure, crossings, gatesim on the final netlist | pass | pass | pass | met |
| nothing in the notch after routing | none | none | none | met |
| spare cells: every register within reach of a complete cluster (our plan, floorplan document) | 36 um | 57 clusters, largest distance 22.51 um | 57 clusters, largest distance 22.35 um | met |
| power at the workload (TT) | none set | 266.0 mW, 211.6 mW in the macros | 280.6 mW, 225.2 mW in the macros | recorded |

The hand-off views of both runs were built ahead of their sign-off command
and read back by `make handoff-checks`, 4 of 4 for each grade (the spare
listing's check among them), with the negative cases 5 of 5. What stays
open is listed in the integration notes: the macros' timing and power rest
on typical-only views, the deck samples windows, and the overlap layer
that the abstract needs is added by OpenROAD commands, which only OpenROAD
has read.

RTL freeze: the RTL was frozen at commit ef33c83. One change followed, at
commit c58ae5b, whose reason is the failing directed run `reset_overlap`
(a host reset 20 ns after a core reset cleared DROPPED_COUNT). Release 1.3
changed the testbench only (the status check of `idle_commands`). Release
1.4 changes the configuration and status transfers and record control
(commit ef0e995), for the five cases that the bench's `command_transfer`
run shows failing on release 1.3's RTL. Bench, coverage and mutants pass
on both grades (runs final19 and final18).

## Checking the design

The test command is `make ci` (what `.ci/run` calls on every landing). It
runs, each as a step that passes or fails:

- `signoff run signoff/greipaldin_eq.toml --only lock,design,bench,...`: the
  lock of the specification's limits, the design description and the
  testbench's runs;
- `signoff run signoff/greipaldin_eq_1500.toml --only lock,design,bench`:
  the same for the 1,500 MHz grade, with the bench at its period;
- the flow at full size through placement and the spare cells,
  `signoff run --early` on the placed DEF (constraints and taps), `make check_pins` (the floorplan's
  pins against `flow/pins_1400.tcl`, which every grade takes) and
  `make check_floorplan`, each with its negative cases, which hold the
  placed design and the flow's settings to the floorplan and scan targets;
- `make power-sources-check`: the feed points of the assumed bump array in
  `signoff/power_sources.toml` (generated by `scripts/power_sources.py`)
  still match the grid, with its negative cases;
- the flow on through the clock tree, detailed routing and the post-route
  ECO (`make eco`), whose slack is held to `signoff/pending` and whose
  layout `signoff run --only routing` judges (`make route-check`, with a
  negative case for the slack);
- the equivalence check of the ECO's netlist against the RTL, and its
  negative case.

`make signoff` (outside CI; `SIGNOFF_RECORD=--record` renews
`runs/signoff.csv`) rebuilds the flow to GDS and the hand-off views, runs
`signoff run` whole and then our own checks (`scripts/signoff/`): the scan
shift simulation, the four-state reset run in the simulator, the clock
script, hold-buffer area, SLVT share, starting utilization, clock-path
slew and the notch check on the routed DEF. `make clock-insertion`
reports the clock arrivals of each domain and group at SS and FF on a
sign-off run's parasitics (`INSERTION_RUN`, the whole run by default).
`make pictures` draws the layout picture and the drop maps of a sign-off
run into `runs/`, and `make pin-table` the pin table of the integration
notes. `make path-classes` reports the worst setup path of each path class
with its period budget, and `make leakage` the leakage of each threshold
flavour and what the SLVT cells add, both on a grade's final layout for the
design documents.

`make handoff` writes the views of the routed block into
`build/flow/handoff/`, for the chip that places it four times:

| file | purpose |
|---|---|
| `greipaldin_eq.gds` | the routed block merged with the cells' and macros' layouts |
| `greipaldin_eq.lef` | abstract for the chip's floorplan and router: the L as overlap shapes, nothing in the notch, pins as placed, VDD and VSS on M9 |
| `greipaldin_eq_overlap.tcl` | OpenROAD commands that add the abstract's overlap layer, commented out in the kit's technology LEF, to the technology before the abstract is read |
| `greipaldin_eq_SS.lib`, `_FF.lib` | timing models of the functional mode |
| `greipaldin_eq.v` | the scan-inserted, routed netlist |
| `greipaldin_eq_SS.spef`, `_FF.spef` | its parasitics, extracted at each corner |
| `greipaldin_eq_func_SS.sdc` and the other three | self-contained constraints of each mode and corner |
| `greipaldin_eq_scan.stil` | the scan chains for the tester, in shift order |
| `greipaldin_eq_spares.csv` | every spare and tie cell (instance, cell, place, cluster), for metal-only fixes |
| `greipaldin_eq_spare_units.csv` | the complete cluster nearest to each named unit, and its farthest register's distance |

`make handoff-checks` reads them back: the abstract against the final DEF
and its tracks, each SDC against the project's constraints, each timing
model against flat timing (`runs/handoff_views.rst`), and the spare
listing, written again from the final DEF, which fails on an incomplete
or connected cluster or a register beyond the reach. Without the overlap
layer the L reads as a rectangle (integration notes, Reading the
abstract). The written
skew schedule is `doc/skew_schedule.rst`, and the integration notes are
`doc/integration.rst`.

This is a flat block with no hardened partitions, so flat timing across a
hierarchy does not apply.

### Speed grades

The block is built in two speed grades that differ only in the core_clk
period: the 1,400 MHz grade (714 ps) and the 1,500 MHz grade (666 ps).
Both keep the frozen outline and take their pins from `flow/pins_1400.tcl`
(written by `make pins_1400` from the 1,400 MHz floorplan of release 1.2). `doc/speed_grades.rst` gives what differs. The period stands in
`constraints/grade_1400.sdc` and `constraints/grade_1500.sdc`.
`constraints/func.sdc` reads the one that `GRADE` names, and
`make design.json` writes each grade's design file from it. Every target
takes `GRADE`, 1400 by default. `make gds`, `make handoff` and
`make signoff` build the 1,400 MHz grade in `build/flow/` and sign it off
with `signoff/greipaldin_eq.toml`. With `GRADE=1500` the same targets build
in `build/grade1500/` (flow, hand-off views `greipaldin_eq_1500.*` in
`flow/handoff/`, sign-off runs and own checks) and sign off with
`signoff/greipaldin_eq_1500.toml`.
What both configurations share stands in `signoff/greipaldin_eq_common.toml`.
`make bench` runs the 1,400 MHz period only, so the 1,500 MHz bench runs in
`make function GRADE=1500`.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, place and route, simulation and
equivalence run on the tools that `tools/README.rst` names, with their
versions; everything that names them stands in `tools/`. OpenROAD draws the
pictures, KLayout merges the GDS, Verilator runs the testbench as sign-off
does, and Python 3 and Tcl run the scripts.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` lists them |
| `model/` | the bit-exact reference model that the testbench uses |
| `tb/` | the self-checking top-level testbench and its runs |
| `constraints/` | SDC by mode (`func`, `shift`), arranged by clock and interface, and each speed grade's core_clk period (`grade_1400`, `grade_1500`) |
| `flow/` | the Tcl flow, one script per stage, driven by make |
| `tools/` | the tool-specific make include, synthesis script and notes |
| `scripts/` | the floorplan check, CI steps and our own sign-off scripts |
| `signoff/` | the sign-off configuration of each speed grade and what they share, the specification's limits and pending misses |
| `doc/` | specification, interface specification, floorplan and clocking, skew schedule, speed grades, integration notes, design review, verification plan |
| `runs/` | the table of runs, run records and layout pictures |
| `tests/` | test inputs that the project writes, and simulation models of kit cells |
