# Greipaldin-EQ

Greipaldin-EQ is the PAM4 equalization emulator of one acquisition channel
of a real-time serial-link analyzer. It takes stored records of 8,192
eight-bit samples at 16 samples per cycle, equalizes them with a 3-tap CTLE,
a 5-tap adaptive FFE and a one-tap lookahead DFE, and sends the decisions
east, the stored slicer inputs and histograms to the host over AXI4-Stream,
all at 1.4 GHz (22.4 GBd). It is a flat, L-shaped ASAP7 block of about
97,000 cells and 32 SRAM macros.

<img src="runs/routed_layout.png" alt="Routed layout" width="360">

The routed layout of run final1. The notch at the northeast belongs to the
acquisition memory controller.

## Targets and results

Figures are from the runs named in the last column, which `runs/table.csv`
lists and the run records in `runs/` describe. Runs final1 and final2 are
whole `signoff run`s on clean rebuilds of commits 6838eea and b1c6dbe, each
with our own checks on the same database; both have the RTL of the freeze.
The block is **not signed off**: final2 ends in SIGNOFF OPEN, with every
miss in `signoff/pending` with its figure. Seven checks could not read its
final netlist (a clock buffer and its net shared a name), which commit
080a690 mends; no whole run has read the mended netlist yet.

| target | specification | measured | state | run |
|---|---|---|---|---|
| core_clk period at SS, 5% OCV, func | 714 ps | setup slack +18.6 ps | met | final2 |
| hold at FF, both modes | 0 ps | +3.4 ps | met | final2 |
| shift mode at SS | 4 ns | setup +1,931 ps | met | final1 |
| throughput | 512 cycles a record | 512 | met | final1 (bench `workload`) |
| size | about 80,000 cells | 91,174 synthesized, 104,618 routed | inside the accepted range | final1 |
| starting utilization of the L | 63% | 62.9% | met | final1 (own check) |
| regional density at placement (plan) | under about 60% | 58.5% of the lanes' free area; 67% of row area | met by the plan's count | placement |
| insertion delay at SS, unscheduled core_clk sinks | 320 to 380 ps | 321.6 to 347.4 ps, mean 335.7 ps | met | final1 (own check) |
| unscheduled skew within a domain | 60 ps | core 25.9, host 4.2, cfg 4.2 ps | met | final1 (own check) |
| scheduled groups within 15 ps | 15 ps | carry 1.6, buffer 17.0, histogram 31.3 ps | open | final1 (own check) |
| hold buffers at FF | under 7% of cell area | 3.45% | met | final1 (own check) |
| SLVT share | at most 32% | 6.3% | met | final1 (own check) |
| port budgets and skew at port registers | as the specification | clocks check 16 of 16 | met | final2 |
| slew, capacitance, port buffers | Liberty and SDC | electrical passes | met | final2 |
| DRC, router, LVS | no marker | 19 drc, 290 router, 12 shorts | open | final2 |
| static IR drop | 2% per rail | not judged (power did not run); own estimate 6.1% worst | open | final2, placement_grid_ports |
| equivalence, structure, crossings, gatesim on the final netlist | pass | netlist did not load (fixed since, not rerun); CI proves the ECO netlist equal to the RTL | open | final2 |

RTL freeze: the RTL is frozen at commit ef33c83, the last change that a
report or a failing test asked for. Bench, coverage (100% of lines, 99.5% of
branches) and mutants pass on it. A later RTL change needs its reason from a
report, a review or a failing test, given in the commit.

## Checking the design

The test command is `make ci` (what `.ci/run` calls on every landing). It
runs, each as a step that passes or fails:

- `signoff run signoff/greipaldin_eq.toml --only lock,design,bench,...`: the
  lock of the specification's limits, the design description and the
  testbench's runs;
- the flow at full size through placement, `signoff run --early` on the
  placed DEF (constraints and taps), and `make check_floorplan` with its
  negative cases, which hold the placed design and the flow's settings to
  the floorplan and scan targets;
- the flow on through the clock tree, detailed routing and the post-route
  ECO (`make eco`), whose router markers and slack are held to
  `signoff/pending` (`make route-check`, with its negative case);
- the equivalence check of the ECO's netlist against the RTL, and its
  negative case.

`make signoff` (outside CI) rebuilds the flow to GDS and the hand-off views
(GDS, LEF, Liberty at SS and FF, the scan-inserted netlist, SPEF and the SDC
of both modes, in `build/flow/handoff/`), runs `signoff run` whole and then
our own checks (`scripts/signoff/`): the scan shift simulation, the
four-state reset run in the simulator, the clock script, hold-buffer area,
SLVT share, starting utilization and clock-path slew.

This is a flat block with no hardened partitions, so flat timing across a
hierarchy does not apply.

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
| `constraints/` | SDC by mode (`func`, `shift`), arranged by clock and interface |
| `flow/` | the Tcl flow, one script per stage, driven by make |
| `tools/` | the tool-specific make include, synthesis script and notes |
| `scripts/` | the floorplan check, CI steps and our own sign-off scripts |
| `signoff/` | the sign-off configuration, the specification's limits and pending misses |
| `doc/` | specification, interface specification, floorplan and clocking, skew schedule, integration notes, design review, verification plan |
| `runs/` | the table of runs, run records and layout pictures |
| `tests/` | test inputs that the project writes, and simulation models of kit cells |
