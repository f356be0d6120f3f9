# Greipaldin-EQ

Greipaldin-EQ is the PAM4 equalization emulator of one acquisition channel
of a real-time serial-link analyzer. It takes stored records of 8,192
eight-bit samples at 16 samples per cycle, equalizes them with a 3-tap CTLE,
a 5-tap adaptive FFE and a one-tap lookahead DFE, and sends the decisions
east, the stored slicer inputs and histograms to the host over AXI4-Stream,
all at 1.4 GHz (22.4 GBd). It is a flat, L-shaped ASAP7 block of about
97,000 cells and 32 SRAM macros.

<img src="runs/placed_layout.png" alt="Placed layout" width="360">

The placed layout: the notch at the northeast belongs to the acquisition
memory controller.

## Targets and results

Figures are from the runs named in the last column, recorded in
`runs/table.csv` and the run records in `runs/`, at the commit that last
changed this table. The block is **not signed off**: it is placed, not yet
routed, and `signoff` has judged the sources, the bench and the constraints
only.

| target | specification | measured | state | run |
|---|---|---|---|---|
| core_clk period at SS, 5% OCV | 714 ps | setup WNS +22.3 ps, ideal clocks | met at placement | placement |
| throughput | 512 cycles a record | 512 | met | bench `workload` |
| size | about 80,000 cells | 96,934 placed, 91,206 synthesized | inside the accepted range | placement, synthesis |
| starting utilization of the L | 63% | 62.9% | met | floorplan |
| regional density at placement (plan) | under about 60% | 67.0 to 67.8% | open | placement |
| readout_tready path (R8) | meets 550 ps input budget | +101.7 ps | met before the tree | placement |
| SLVT share | at most 32% | 4.8% | met at placement | placement |
| hold buffers at FF | under 7% of cell area | not built | open | |
| insertion delay, skew, schedule | 320 to 380 ps, 60 ps, 15 ps | not built | open | |
| static IR drop | 2% per rail | first estimate only | open | power grid |
| sign-off, both modes, SS and FF | SIGNOFF PASS | not run | open | |

Open items with their figures stand in `signoff/pending`.

## Checking the design

The test command is `make ci` (what `.ci/run` calls on every landing). It
runs, each as a step that passes or fails:

- `signoff run signoff/greipaldin_eq.toml --only lock,design,bench,...`: the
  lock of the specification's limits, the design description and the
  testbench's runs;
- the flow at full size through placement (`make place`);
- `signoff run --early` on the placed DEF (constraints and taps);
- `make check-floorplan` and its negative cases, which hold the placed
  design and the flow's settings to the floorplan and scan targets.

`make signoff` (outside CI) runs the whole flow, `signoff run` whole and our
own scripts (`scripts/signoff/`).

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
