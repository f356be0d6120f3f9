Hand-off views, run handoff1
============================

Run handoff1 is ``make handoff``, ``make handoff-checks`` and
``make handoff-checks-negative``, each with ``HANDOFF_CPUS=6
HANDOFF_THREADS=1``, on a routed build of the flow whose ECO stage reported
setup WNS 12.9 ps at SS and hold WNS 13.9 ps at FF in the functional mode.
On one core the views took 24 minutes, most of it in the four SDC sessions,
the checks 13 and the negative cases 5.

The views
---------

=========================================  ===========================================================
file in ``build/flow/handoff/``            state
=========================================  ===========================================================
``greipaldin_eq.gds``                      the final GDS, linked
``greipaldin_eq.lef``                      own abstract, read back and checked
``greipaldin_eq.v``                        scan-inserted netlist, as before
``greipaldin_eq_SS.spef``, ``_FF.spef``    extracted afresh, one corner a session
``greipaldin_eq_SS.lib``, ``_FF.lib``      timing model, one corner a session, compared with flat timing
``greipaldin_eq_func_SS.sdc`` and 3 more   self-contained SDC of each mode and corner, checked
``greipaldin_eq_scan.stil``                16 chains, 16,695 flops, as STIL ScanStructures
``greipaldin_eq.sha256``                   checksums of the views, written last
=========================================  ===========================================================

The kit has one set of extraction rules, so the SS and FF parasitics are the
same. Their total capacitance agrees with ``6_final.spef`` to 0.01 fF, the
last digit written.

Abstract
--------

The stock abstract writer marked the notch obstructed on every layer from
M1 to Pad, because the floorplan keeps the block's own router out of it
with routing obstructions, and it gave the outline as a rectangle.
``flow/handoff_lef.tcl`` writes the abstract from the database instead. It
closes M1 to M9 over the L with an opening from each pin to its edge, and
gives the L as two overlap rectangles. ``make handoff-lef-check`` reads it
back in OpenROAD beside ``6_final.def``::

    DEF notch (178.2 102.06 297 185.76), blocked on M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad
    LEF overlap shapes: (0 0 297 102.06) (0 102.06 178.2 185.76)
    Pins: DEF 548, LEF 548
      notch south M5 129 129, notch west M4 3 3, south M5 33 33, east M4 19 19,
      east M6 14 14, west M4 201 201, west M6 147 147, supply M9 74 74
    M5     326   99.987%      6.052
    M9     268   50.826%  22239.938
    PASS handoff_lef: outline, notch, 548 pins and obstructions on 9 layers agree with the DEF

M9 is half open because the supply straps are the pins themselves.

SDC
---

Each mode's constraints run in an OpenROAD session at each corner, and
every constraint command also writes itself out by name with the comments
that stood above it. A port delay against the reference register becomes a
number against the clock pin. OpenSTA counts a max delay from the reference
register's late arrival and a min delay from its early one, for inputs and
outputs alike, so the number is the budget plus or minus that arrival. An
output whose max check is a max delay that ignores clock latency
(``scan_out`` in the functional mode) keeps the budget alone, as sign-off
drops the reference there.

The same session also records sign-off's slack with the project's
constraints on the layout. ``make handoff-sdc-check`` then times the
hand-off netlist and the corner's SPEF with the hand-off SDC alone in a
fresh OpenROAD session. The tolerance is 1 ps on the worst slack of each
clock and on each port's own max and min slack.

==============  =================  ===============  ============================
mode, corner    setup WNS (ps)     hold WNS (ps)    largest difference (ps)
==============  =================  ===============  ============================
func, SS        18.0 / 18.0        18.7 / 18.7      0.0005 (a readout_tdata port)
func, FF        194.1 / 194.1      13.9 / 13.9      0.0005
shift, SS       1536.9 / 1536.9    18.7 / 18.7      0.001
shift, FF       2176.5 / 2176.5    14.1 / 14.1      0.0005
==============  =================  ===============  ============================

Figures are hand-off SDC / project constraints. The ECO stage's report,
from the layout tool's own timer with both corners and both modes in one
session, reads 12.9 ps of setup at SS and 1536.3 ps in shift.

A first version resolved the numbers in the layout tool. There the sign-off command's SDC procedure
picks another reference register, and the tool gives an output the common
clock path that it shares with that register as credit. Those numbers
matched the layout tool's timing within 0.2 ps, but in OpenROAD the project's
constraints then gave up to 38.3 ps more slack at the outputs
(``decision_data``, ``sample_ready``) and 3.6 ps more at the inputs. The
SDC is therefore written and checked in OpenROAD, which sign-off runs.

Timing model
------------

``make handoff-model-check`` puts the model of each corner in a wrapper and
times it with that corner's functional hand-off SDC, less the commands that
name inner pins or cells, against the netlist with its SPEF. Neither
session reads ``set_driving_cell``, since the model is written without it.
The difference is the model's slack less the flat slack, the largest of
each bus, in ps. The tolerance is 2 ps.

==================  =====  ==============  ==============  ==========
ports               count  SS max / min    FF max / min    note
==================  =====  ==============  ==============  ==========
sample_data         128    0.0 / 0.0       0.0 / 0.0
sample_valid        1      0.0 / 0.0       0.0 / 0.0
readout_tready      1      0.0 / 0.0       0.0 / 0.0
reg_* inputs        50     0.0 / 0.0       0.0 / 0.0
sample_ready        1      -0.7 / 0.0      -0.3 / -0.2
decision_*          33     -0.8 / -0.6     -0.5 / -0.3
readout_* outputs   260    -0.7 / -0.5     -0.4 / -0.3
reg_ack, reg_rdata  33     -0.6 / -0.6     -0.4 / -0.3
core_rst_n          1      +272.2 / -      +169.2 / -      not judged
host_rst_n          1      +282.3 / -      +157.5 / -      not judged
cfg_rst_n           1      +284.5 / -      +158.9 / -      not judged
scan_in             16     +283.1 / -      +169.2 / -      not judged
scan_out            16     -329.8 / -      -200.9 / -      not judged
clock ports         3      down to -329.8  down to -200.9  not judged
==================  =====  ==============  ==============  ==========

The model's setup and hold arcs already hold the block's 5% derate, and its
clock-to-output arcs do not. Without the derate in the model's session the
outputs came out 24 to 36 ps optimistic at SS, so a top must derate the
model's delay arcs as ``set_timing_derate -cell_delay`` does.

The resets, ``scan_in`` and ``scan_out`` are bounded by max delays that
ignore clock latency. The model's arcs carry that latency, so under the same
bound the model reads those inputs 157 to 285 ps optimistic and ``scan_out``
201 to 330 ps pessimistic. A clock port's slack covers the block's internal
paths, which the model leaves out. These rows are listed and not judged.

Scan chains and negative cases
------------------------------

The scan description is traced in the hand-off netlist and held to the
flow's chain report, chain by chain (length and last flop)::

    SCAN DESCRIPTION PASS: 16 chains, 16695 flops, lengths 545 to 1095, as the flow's report lists them

Each check failed on its bad input (``make handoff-checks-negative``)::

    FAIL handoff_lef: 1 obstructions on M5 reach into the notch, such as (285 155.76 287 175.76)
    FAIL handoff_lef: pin sample_valid: shapes differ from the DEF's, such as M4 (177.6 104.048 178.1 104.072), ...
    FAIL handoff_lef: no overlap shapes: the outline reads as a rectangle
    FAIL sdc_spoiled: port cfg_clk max slack 134.4 ps against 148.4 ps; port sample_data[0] max slack
      132.6 ps against 137.6 ps; port sample_valid max slack 132.9 ps against 137.9 ps; port scan_out[9]
      max slack 147.0 ps against 161.0 ps
    FAIL model_spoiled: port sample_valid max slack 122.2 ps against 132.2 ps
    SCAN DESCRIPTION FAIL: chain 3: 1095 flops in the netlist, 1 in build/flow/handoff_check/negative/scan_chains.rpt

Not checked
-----------

The SDC check and sign-off's slack come from OpenROAD sessions of our own,
not from ``signoff run`` on these views. The model check runs in the layout
tool's timer. The abstract carries no antenna data, and no top has routed
to it. No tester program has read the STIL file, and its ``!`` marks come
from the chain trace, not from a shift simulation of the hand-off netlist.
The model covers the functional mode only.
