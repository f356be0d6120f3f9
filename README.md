# Greipaldin-EQ

Greipaldin-EQ is the PAM4 equalization emulator of one acquisition channel
of a real-time serial-link analyzer. It takes stored records of 8,192
eight-bit samples at 16 samples per cycle, equalizes them with a 3-tap CTLE,
a 5-tap adaptive FFE and a one-tap lookahead DFE, and sends the decisions
east, the stored slicer inputs and histograms to the host over AXI4-Stream,
at 1.4 GHz (22.4 GBd) or, in its second speed grade, at 1.5 GHz (24.0 GBd).
It is a flat, L-shaped ASAP7 block of about 107,000 cells and 32 SRAM
macros.

<img src="runs/routed_layout.png" alt="Routed layout" width="360">

The routed layout of run final9, without the supply mesh: cell density in
grey, macros in blue, the clock nets in white and the three scheduled
groups in orange (buffer), green (histogram) and magenta (decision carry).
The notch at the northeast belongs to the acquisition memory controller.
The drop maps of the same run are `runs/drop_VDD.png` and
`runs/drop_VSS.png`; runs final11 and final13 of release 1.2 have the same
layout. The 1,500 MHz grade's layout and drop maps (run final10) are
`runs/routed_layout_1500.png`, `runs/drop_VDD_1500.png` and
`runs/drop_VSS_1500.png`.

## Releases

Each release is rebuilt from its commit by `make signoff` in a clean
checkout, and its record is in `runs/`.

| version | commit | signing run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | cb4097c | final7 (`runs/signoff_final7.rst`, `runs/release_final7.rst`) | SIGNOFF PASS, 28 checks; `--release` PASS | first sign-off of the 1,400 MHz block |
| 1.1 | 98b8c7f | final9 (`runs/signoff_final9.rst`, `runs/release_final9.rst`) | SIGNOFF PASS, 28 checks; `--release` PASS | pins of the notch corner on their tracks, a gap between back-to-back SRAMs, no router marker in any route, an 80 ps clock-path transition limit in both modes with trees built to it, scan chains that end on no crossing register, and an abstract that reads as an L with the kit's technology LEF unchanged; the outer pins moved with the macros (new pin table) and the core_clk insertion rose by 22 ps; function and RTL as in 1.0 |
| 1.2 | 5f8ef81 | final11 and final13 (1,400 MHz), final10 and final12 (1,500 MHz) (`runs/signoff_final10.rst`, `runs/release_final12.rst`) | both grades SIGNOFF PASS, 28 checks each; `--release` PASS for both | the 1,500 MHz grade signed off beside the 1,400 MHz one, with the 1,400 MHz grade's pins and outline; the clock trim trims a level above the leaves where the leaves cannot; hand-off views named by grade; the 1,400 MHz grade's layout is release 1.1's (same final DEF) |

## Release 1.2

Version 1.2 is released from commit 5f8ef81 and holds both speed grades,
each signed off from one `make signoff` (with `GRADE=1500` for the faster
grade and `SIGNOFF_RECORD=--record`) from an empty build folder on a clean
clone of that commit: runs final10 for the 1,500 MHz grade and final11
for the 1,400 MHz grade, **SIGNOFF PASS** with 28 checks each and none
open, our own checks 9 of 9 each. Their build folders were lost with the
machine before the release runs, so both were repeated the same way on a
new machine, as runs final12 and final13, with the same verdicts, the
same figures and the same recorded rows; `signoff run --release` then ran
on those builds. `signoff/pending` is empty. The 1,400 MHz grade's final
DEF is release 1.1's (run final9) byte for byte, and the RTL and
testbench are unchanged. `runs/signoff_final10.rst` has the report lines,
what changed for the 1,500 MHz grade and the comparison of the grades,
`runs/release_final12.rst` the release runs and `runs/signoff.csv` both
grades' recorded figures. `doc/speed_grades.rst` gives what differs
between the grades. The commits after 5f8ef81 add documents, run
records, pictures and the grade suffix of `make pictures`; none of them
changes what the flow or sign-off reads.

| target | specification | 1,400 MHz, runs final11 and final13 | 1,500 MHz, runs final10 and final12 | state |
|---|---|---|---|---|
| core_clk period at SS, 5% OCV, func | 714 ps / 666 ps | setup slack +18.5 ps | setup slack +15.1 ps | met |
| hold at FF, both modes | 0 ps | +11.1 ps | +14.0 ps | met |
| throughput | 512 cycles a record | 512 (22.4 GBd) | 512 (24.0 GBd) | met |
| size | about 80,000 cells | 91,708 synthesized, 107,105 routed | 93,114 synthesized, 108,511 routed | inside the accepted range |
| starting utilization of the L | 63% | 63.0% | 63.3% | met |
| die area (goal fixed at RTL freeze) | at most 55,171 um2 | 55,171 um2 | 55,171 um2 | met |
| insertion delay at SS, unscheduled core_clk sinks | 320 to 380 ps | 356.1 to 377.4 ps, mean 363.3 ps | 331.1 to 350.6 ps, mean 340.1 ps | met |
| unscheduled skew within a domain | 60 ps | core 21.2, host 6.7, cfg 2.4 ps | core 19.4, host 7.8, cfg 4.3 ps | met |
| scheduled groups within 15 ps | 15 ps | buffer 5.9, histogram 4.5, carry 0.5 ps | buffer 7.3, histogram 5.5, carry 1.4 ps | met |
| hold buffers at FF | under 7% of cell area | 4.18% | 4.26% | met |
| SLVT share | at most 32% | 6.4% | 8.0% | met |
| clock-path transition, both modes (our limit, `constraints/`) | 80 ps | 75.4 ps at SS, 68.0 ps at FF | 75.0 ps at SS, 67.4 ps at FF | met |
| port budgets and skew at port registers | as the specification | clocks 16 of 16 | clocks 16 of 16 | met |
| slew, capacitance, port buffers | Liberty and SDC | 13 of 13 | 13 of 13 | met |
| router markers (full, trim and ECO routes), LVS | none | 0 in every route; lvs passes | 0 in every route; lvs passes | met |
| DRC | no marker | 0 (sampled windows, two draws) | 0 (sampled windows, two draws) | met |
| static IR drop at the assumed bumps | 2% per rail | 1.39% VDD, 1.55% VSS | 1.94% VDD, 1.61% VSS (macro power scaled with the clock) | met |
| equivalence, structure, crossings, gatesim on the final netlist | pass | pass | pass | met |
| nothing in the notch after routing | none | none | none | met |
| power at the workload (TT) | none set | 264.1 mW, 212.4 mW in the macros | 282.2 mW, 226.1 mW in the macros | recorded |
| leakage that the SLVT cells add over LVT (TT, `make leakage`) | none set | 91 uW | 130 uW | recorded |

The hand-off views of runs final12 and final13 were built ahead of their
sign-off command and read back by `make handoff-checks`, 3 of 3 for each
grade, with the negative cases 4 of 4 (`runs/handoff_views.rst`). What stays open
is listed in the integration notes: the macros' timing and power rest on
typical-only views, the deck samples windows, and the overlap layer that
the abstract needs is added by OpenROAD commands, which only OpenROAD has
read. The 1,500 MHz grade's VDD drop has 0.06 points to spare, at a local
peak where repair buffers cluster at the row ends beside the notch's inner
corner, whose VDD rails are fed from one side by a strap about 8 um away
(elsewhere its drop rose 7.3%, as the scaled power gives;
`runs/signoff_final10.rst`); no change was tried there. At 1,500 MHz the
locked bench's mutant run leaves one more survivor than at 1,400 MHz
(mutant 25, 27 of 30 caught against a bar of 85%): a miss of the bench at
that clock ratio, not of the design, listed in the verification plan
(Mutants that survive). The bench is locked for this grade and was not
changed.

RTL freeze: the RTL was frozen at commit ef33c83. One change followed, at
commit c58ae5b, whose reason is the failing directed run `reset_overlap`
(a host reset 20 ns after a core reset cleared DROPPED_COUNT). Bench,
coverage and mutants pass on it (runs final10 to final13).

## Checking the design

The test command is `make ci` (what `.ci/run` calls on every landing). It
runs, each as a step that passes or fails:

- `signoff run signoff/greipaldin_eq.toml --only lock,design,bench,...`: the
  lock of the specification's limits, the design description and the
  testbench's runs;
- `signoff run signoff/greipaldin_eq_1500.toml --only lock,design,bench`:
  the same for the 1,500 MHz grade, with the bench at its period;
- the flow at full size through placement, `signoff run --early` on the
  placed DEF (constraints and taps), `make check_pins` (the floorplan's
  pins against `flow/pins_1400.tcl`, which every other grade takes) and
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

`make handoff-checks` reads them back: the abstract against the final DEF
and its tracks, each SDC against the project's constraints and each timing
model against flat timing (`runs/handoff_views.rst`). Without the overlap
layer the L reads as a rectangle (integration notes, Reading the
abstract). The written
skew schedule is `doc/skew_schedule.rst`, and the integration notes are
`doc/integration.rst`.

This is a flat block with no hardened partitions, so flat timing across a
hierarchy does not apply.

### Speed grades

The block is built in two speed grades that differ only in the core_clk
period: the 1,400 MHz grade (714 ps) and the 1,500 MHz grade (666 ps),
which keeps the 1,400 MHz outline and takes its pins from
`flow/pins_1400.tcl` (written by `make pins_1400` from the 1,400 MHz
floorplan). `doc/speed_grades.rst` gives what differs. The period stands in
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
