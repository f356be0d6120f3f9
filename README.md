# Greipaldin-EQ

Greipaldin-EQ is the PAM4 equalization emulator of one acquisition channel
of a real-time serial-link analyzer. It takes stored records of 8,192
eight-bit samples at 16 samples per cycle, equalizes them with a 3-tap CTLE,
a 5-tap adaptive FFE and a one-tap lookahead DFE, and sends the decisions
east, the stored slicer inputs and histograms to the host over AXI4-Stream,
at 1.4 GHz (22.4 GBd) or, in its second speed grade, at 1.5 GHz (24.0 GBd).
It is a flat, L-shaped ASAP7 block of 107,000 to 109,000 cells and 32 SRAM
macros, with 1,140 spare cells for metal-only fixes.

<img src="runs/routed_layout.png" alt="Routed layout" width="360">

The routed layout of run final20 (release 1.5, 1,400 MHz), without the
supply mesh: cell density in grey, macros in blue, the clock nets in white,
the three scheduled groups in orange (buffer), green (histogram) and
magenta (decision carry), and the 57 spare cell clusters in cyan frames.
The notch at the northeast belongs to the acquisition memory controller.
The drop maps of the same run are `runs/drop_VDD.png` and
`runs/drop_VSS.png`. The 1,500 MHz grade's layout and drop maps (run
final21) are `runs/routed_layout_1500.png`, `runs/drop_VDD_1500.png` and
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
| 1.5 | add1584 | final20 (1,400 MHz), final21 (1,500 MHz) (`runs/signoff_final20.rst`, `runs/release_final20.rst`) | both grades SIGNOFF PASS, 28 checks each; `--release` PASS for both | the configuration transfer sends pending configuration in a transfer of its own ahead of any command, so the defaults after a cfg reset never wait behind a COMMAND write, and loads a command that the core has taken no more, so a core reset in a COMMAND write's handshake can no longer have it carried out twice; two new parts of the bench's `command_transfer` run; a new layout of both grades (no ECO) on release 1.4's outline, pins, macros and groups; the core_clk taps move earlier by 2.4 ps (1,400 MHz) and 8.8 ps (1,500 MHz) |

## Since release 1.5

Main holds release 1.5's RTL, flow and layouts, with one more bench test
and a planted fault in sign-off (`runs/signoff_final22.rst`). A one-line
fault in `rtl/record_control.sv` (line 241, CORE_READY set without the
configuration) passed every run of the bench: after a core reset it lets
`sample_ready` rise, and CORE_READY read as set, before the configuration
has arrived. The bench's `resets` run now ends with a core reset that
starts 4 cfg_clk cycles into a held cfg reset, after the third cfg_clk
edge from which no configuration can arrive, and fails on any core_clk
edge with `sample_ready` high (commit 1e0fee5). The fault is a
patch in `tests/cases/faults/`, and sign-off's fault check, which
`make function` and the landing checks also run, plants it and requires
`resets` to fail on it (commit 67e9b9a). No RTL changed. Two other ways
the fault would show are not exercised: a status read in the few cfg_clk
cycles after a core reset, and a cfg reset held across a core reset for
longer than a record takes to store. The interface specification's
core_rst_n row now gives the bound: the cfg side can still start a
transfer on the first 2 cfg_clk edges after cfg_rst_n falls, and a core
reset that ends before the third may take it. No run has such a core
reset.

Commit 0a395ec gives that bound in the interface specification and
changes no RTL and no behaviour of the bench (a comment only). Runs
final26 (1,400 MHz) and final27 (1,500 MHz) are `make gds handoff` from
an empty build folder and then `make signoff` on clean clones of that
commit: SIGNOFF PASS with 30 checks each, faults 1 of 1, our own checks 9
of 9, and figures equal to release 1.5's (record 16 of 16;
`runs/signoff_final26.rst`). `make path-classes`, `make leakage` and
`make clock-insertion` ran on their layouts, and `doc/speed_grades.rst`
now gives those figures in place of release 1.2's. Trials of the
landing checks on clean clones of 0a395ec and 2626b0b passed 16 of 16
steps in 39 and 34 minutes. The commits after 0a395ec change documents
and records only, so main's sign-off figures are those of runs final26
and final27.

Runs final24 (1,400 MHz) and final25 (1,500 MHz) are `make signoff` on
commit 67e9b9a, in clones whose flow had run from an empty build folder
on af8dd0b (the flow's inputs have not changed since): SIGNOFF PASS with
30 checks each, the fault check among them, and our own checks 9 of 9.
Their figures equal release 1.5's (record 16 of 16). Trials of the
landing checks on clean clones of 1e0fee5 and 67e9b9a passed 16 of 16
steps in 38 and 37 minutes.

## Release 1.5

Version 1.5 mends two more cases of the configuration transfer, released
from commit add1584 with both speed grades. Run final20 is `make gds
handoff` and then `make signoff SIGNOFF_RECORD=--record` of the 1,400 MHz
grade from an empty build folder on a clean clone of that commit:
**SIGNOFF PASS**, 28 checks and none open, our own checks 9 of 9. Run
final21 is the same with `GRADE=1500` on a second clean clone of that
commit: **SIGNOFF PASS**, 28 checks and none open, our own checks 9 of 9.
`signoff run --release` then ran on each build, and a second draw of the
sampled DRC deck (`--seed 2`) on each layout: both release runs gave
SIGNOFF PASS with 29 checks (record 16 of 16), and both draws passed
(`runs/release_final20.rst`). A trial of the landing checks on a clean
clone of bb181ad passed 16 of 16 steps in 46 minutes. A chip balanced to
release 1.4 must move its taps earlier (integration notes, Insertion
delay). The commits after add1584 change
documents, records, pictures and the landing checks' negative case of the
equivalence check (below), and since then the bench and sign-off's fault
check (above). `signoff/pending` is empty.
`runs/signoff_final20.rst` has the defects, the fix, the bench's evidence
on release 1.4's RTL, the report lines and the before-and-after table
against release 1.4, and `runs/signoff.csv` both grades' recorded figures.
Pins, outline, macros and the skew schedule's groups are release 1.4's.
No ECO or metal-only patch was written for this change: the RTL change went
through a new layout of both grades, so the tree holds no ECO script that
the layout no longer needs.

What changed:

- The configuration transfer (`rtl/config_transfer.sv`): configuration
  that waits to be sent, the defaults after a cfg reset among it, goes in a
  transfer of its own ahead of any command, and the core takes such a
  transfer at once. The cfg side keeps `command_taken` high until the
  register file has cleared the COMMAND write, so a core reset that cuts
  the acknowledge short can no longer have the command loaded and carried
  out twice.
- The bench's `command_transfer` run has two new parts,
  `reset_default_behind_command` and `core_reset_in_command` (a core reset
  swept across a COMMAND write's handshake, with a count of the dump
  packets). Both failed on release 1.4's RTL and pass now, at both
  periods.
- The interface specification's core_rst_n row names the event that makes
  a readout packet count as started (its first beat taken from the readout
  FIFO, on the first 7 host_clk edges after the fall), and says that the
  beat reaches the pins within 9 host_clk cycles only while
  `readout_tready` stays high.
- The equivalence check's negative case in the landing checks now flips
  two gates. On the new netlist, the first AND gate of the file (in lane
  2's FFE adder) gives no answer within the check's 600 s budget instead of
  a difference. The check still fails on that netlist, since only a proof
  passes, but the negative case could not show the difference, so that gate
  is a listed miss (`tests/cases/equivalence/listed_misses.txt`). A second
  flip, of the AND gate nearest an output port's register, must give a
  difference.

| target | specification | 1,400 MHz, run final20 | 1,500 MHz, run final21 | state |
|---|---|---|---|---|
| core_clk period at SS, 5% OCV, func | 714 ps / 666 ps | setup slack +27.6 ps | setup slack +15.6 ps | met |
| hold at FF, both modes | 0 ps | +10.0 ps | +11.0 ps | met |
| throughput | 512 cycles a record | 512 (22.4 GBd) | 512 (24.0 GBd) | met |
| size | about 80,000 cells | 91,080 synthesized, 106,955 routed (105,587 without spares) | 93,117 synthesized, 108,921 routed (107,553 without spares) | inside the accepted range |
| starting utilization of the L | 63% | 62.8% | 63.3% | met |
| die area (goal fixed at RTL freeze) | at most 55,171 um2 | 55,171 um2 | 55,171 um2 | met |
| insertion delay at SS, unscheduled core_clk sinks | 320 to 380 ps | 324.1 to 354.7 ps, mean 342.7 ps | 321.8 to 346.3 ps, mean 334.6 ps | met |
| unscheduled skew within a domain | 60 ps | core 30.6, host 11.7, cfg 5.5 ps | core 24.5, host 5.0, cfg 3.6 ps | met |
| scheduled groups within 15 ps | 15 ps | buffer 10.4, histogram 5.8, carry 1.2 ps | buffer 7.4, histogram 5.9, carry 2.6 ps | met |
| hold buffers at FF | under 7% of cell area | 3.91% | 4.07% | met |
| SLVT share | at most 32% | 15.8% | 7.4% | met |
| clock-path transition, both modes (our limit, `constraints/`) | 80 ps | 74.7 ps at SS, 67.2 ps at FF | 75.5 ps at SS, 67.9 ps at FF | met |
| port budgets and skew at port registers | as the specification | clocks 16 of 16 | clocks 16 of 16 | met |
| slew, capacitance, port buffers | Liberty and SDC | 13 of 13 | 13 of 13 | met |
| router markers (full, trim and ECO routes), LVS | none | 0 in every route; lvs passes | 0 in every route; lvs passes | met |
| DRC | no marker | 0 (sampled windows, two draws) | 0 (sampled windows, two draws) | met |
| static IR drop at the assumed bumps | 2% per rail | 1.28% VDD, 1.51% VSS | 1.66% VDD, 1.59% VSS (macro power scaled with the clock) | met |
| equivalence, structure, crossings, gatesim on the final netlist | pass | pass | pass | met |
| nothing in the notch after routing | none | none | none | met |
| spare cells: every register within reach of a complete cluster (our plan, floorplan document) | 36 um | 57 clusters, largest distance 22.49 um | 57 clusters, largest distance 22.54 um | met |
| power at the workload (TT) | none set | 264.3 mW, 211.6 mW in the macros | 280.3 mW, 225.2 mW in the macros | recorded |

The hand-off views of both runs were built ahead of their sign-off command
and read back by `make handoff-checks`, 4 of 4 for each grade (the spare
listing's check among them), with the negative cases 5 of 5. What stays
open is listed in the integration notes: the macros' timing and power rest
on typical-only views, the deck samples windows, and the overlap layer
that the abstract needs is added by OpenROAD commands, which only OpenROAD
has read. Also open in release 1.5:

- The earliest core_clk sinks stand 4.1 ps (run final20) and 1.8 ps (run
  final21) above the 320 ps bottom of the insertion window, and sign-off's
  parasitics read them 18.0 and 11.7 ps earlier than the tree stage
  estimated when it kept the trunk's delay cells. The check passes, but
  with little margin. By the stage logs of runs final26 and final27
  (`runs/signoff_final26.rst`), the earliest unscheduled arrival moved
  +0.9 / -4.5 ps while the groups were built, -11.2 / +0.4 ps in the
  tree stage's repair, -9.7 / -6.7 ps from placement estimates to the
  routed wires, 0.0 / +0.1 ps in the clock trim, and +2.0 / -1.0 ps from
  the flow's extraction to sign-off's (1,400 / 1,500 MHz). The trunk rule's 10 ps margin is thus
  smaller than what the later steps move. Which registers are the
  earliest, and what the 1,400 MHz repair changed for them, was not
  traced.
- The moves of the worst setup paths, of the VDD worst point and of the
  wire length against release 1.4 were not traced (`runs/signoff_final20.rst`).
- The equivalence check's negative case gives no answer for the flipped
  gate of the new netlist and stands as a listed miss (above).
- The bench's handshake checker has never fired on a delivery on the very
  cfg_clk edge of a load. The RTL's DROPPED_COUNT window after a core reset
  is 16 core_clk cycles, and the interface specification gives 17.
- The 1,400 MHz grade has 15.8% SLVT cells against the 1,500 MHz grade's
  7.4%, and its standard cells leak 141 uW more (330.7 against 189.9 uW,
  `make leakage` on the layouts of runs final26 and final27). The timing
  repair at global route sized every cell of the 1,400 MHz grade together
  and kept it; a repair of failing paths alone was not tried
  (`doc/speed_grades.rst`, Power and drop).
- In the 1,500 MHz grade the clock trim ends its rounds with 8 sinks or
  gate registers of the buffer and histogram groups outside its window of
  5 ps either side (up to 6.7 ps off by the flow's extraction, 7.4 ps by
  sign-off's, limit 15 ps). The histogram group's sinks spread over
  11.6 ps, more than the window's 10 ps, and one buffer-group sink stayed
  at -6.3 ps through the last four rounds; which histogram sinks lie at
  the ends of the spread, and why that sink did not move, was not traced.

RTL freeze: the RTL was frozen at commit ef33c83. One change followed, at
commit c58ae5b, whose reason is the failing directed run `reset_overlap`
(a host reset 20 ns after a core reset cleared DROPPED_COUNT). Release 1.3
changed the testbench only (the status check of `idle_commands`). Release
1.4 changed the configuration and status transfers and record control
(commit ef0e995), for the five cases that the bench's `command_transfer`
run showed failing on release 1.3's RTL. Release 1.5 changes the
configuration transfer alone (commit 3568904), for the two cases that the
run's new parts show failing on release 1.4's RTL. Bench, coverage and
mutants pass on both grades (runs final20 and final21).

## Checking the design

The test command is `make ci` (what `.ci/run` calls on every landing). It
runs, each as a step that passes or fails:

- `signoff run signoff/greipaldin_eq.toml --only lock,design,bench,...`: the
  lock of the specification's limits, the design description, the
  testbench's runs, mutants, coverage and the project's planted faults
  (`tests/cases/faults/`, each of which a named bench run must catch);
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
