Hand-off views, runs final14, final15, final12, final13, final9, final7 and handoff1
====================================================================================

Release 1.3
-----------

Release 1.3 ships the views of both speed grades, built by ``make gds
handoff`` ahead of the sign-off command in runs final14 (1,400 MHz) and
final15 (1,500 MHz, ``GRADE=1500``) on clean clones, and adds the spare
cell listing (``greipaldin_eq_spares.csv``, ``_1500_spares.csv``) with the
cluster nearest to each named unit (``_spare_units.csv``), written by
``scripts/spare_cells.py`` from the final DEF inside the manifest rule, so
the checksums cover them. ``make handoff-checks`` and ``make
handoff-checks-negative`` ran on each build before its sign-off command.
The 1,500 MHz grade (run final15)::

    PASS handoff-lef-check
    PASS handoff-sdc-check
    PASS handoff-model-check
    PASS handoff-spares-check
    4 passed, 0 failed

    PASS handoff_lef: outline, notch, 548 pins and obstructions on 9 layers agree with the DEF, and every signal pin stands on a track
    PASS sdc_func_SS: 8 clock checks and 25 port buses within 1.0 ps (and func FF, shift SS and FF)
    PASS model_SS: 0 clock checks and 17 port buses within 2.0 ps, 8 listed only (and FF)
    PASS spare_cells: 57 clusters, 1140 spares (174.52 um2), 228 tie cells, largest register distance 22.45 um

and its negative cases, 5 of 5, the spare listing's among them::

    functional_input: did fail as expected: FAIL spare_cells: spare_c00r00_and20 input A is on net lane_tap, not on a tie net of c00r00
    missing_cell: did fail as expected: FAIL spare_cells: cluster c02r00 has no spare_c02r00_nor21 (NOR2x1_ASAP7_75t_L)
    output_on_net: did fail as expected: FAIL spare_cells: spare_c01r01_buf0 output Y is on net flag_out
    beyond_reach: did fail as expected: FAIL spare_cells: register u_status_transfer.flag$_DFF_P_ is 72.23 um from the nearest complete cluster c01r01, beyond 36 um
    unplaced_tie: did fail as expected: FAIL spare_cells: spare_c01r01_tie0 is unplaced
    unparsed: did fail as expected: FAIL spare_cells: .../unparsed.def line 102: cannot parse 'NEW M2 ( 41337 4995 ) VIA23 ?'
    chains_stray: did fail as expected: SCAN CHAINS FAIL: 1 scan flops are on no chain, such as ['stray_reg']
    chains_spare: did fail as expected: SCAN CHAINS FAIL: 1 spare registers are on a chain, such as ['spare_c00r00_reg2']

The bad cases are small DEFs and netlists in ``tests/cases/spare_cells``:
a spare's input on a functional net, a cluster without one of its cells,
a spare output on a net, a register beyond the reach, an unplaced tie
cell and a DEF line that cannot be read, and for the scan tools a flop off
the chains and a spare register on one. The 1,400 MHz grade (run final14)
passed 4 of 4 with the same lines but its own spare line (``PASS
spare_cells: 57 clusters, 1140 spares (174.52 um2), 228 tie cells, largest
register distance 22.40 um``), and its negative cases 5 of 5. The two grades' abstracts are the same file byte for byte, and
the same as release 1.2's: the spare cells and the new VDD strap lie
inside the block and change no pin or obstruction.

Release 1.2
-----------

Release 1.2 ships the views of both speed grades, built by ``make gds
handoff`` ahead of the sign-off command in runs final12 (1,500 MHz,
``GRADE=1500``) and final13 (1,400 MHz), each on a clean clone of commit
5f8ef81. The
1,500 MHz grade's files are named ``greipaldin_eq_1500.*`` and hold the
cell ``greipaldin_eq``, so a chip instantiates either grade under the same
name; the 1,400 MHz grade's files keep release 1.1's names. Each timing
view is written in an OpenROAD session of its own corner, from constraints
without ``set_driving_cell``, as before. ``make handoff-checks`` and ``make
handoff-checks-negative`` then ran on each build (``HANDOFF_CPUS=0-6``,
``HANDOFF_THREADS=4``, beside the sign-off runs). The 1,500 MHz grade::

    PASS handoff-lef-check
    PASS handoff-sdc-check
    PASS handoff-model-check
    3 passed, 0 failed

    Tracks (layer, axis, track patterns, signal pin shapes, off track)
      M4   Y   1   218     0
      M5   X   1   162     0
      M6   Y   1   166     0
      supply pin shapes, not judged: 74
    PASS handoff_lef: outline, notch, 548 pins and obstructions on 9 layers agree with the DEF, and every signal pin stands on a track
    PASS sdc_func_SS: 8 clock checks and 25 port buses within 1.0 ps (and func FF, shift SS and FF)
    PASS model_SS: 0 clock checks and 17 port buses within 2.0 ps, 8 listed only (and FF)

and its negative cases::

    PASS handoff-lef-check-negative (spoiled abstract)
    PASS handoff-lef-check-negative (without the overlap layer)
    PASS handoff-model-check-negative
    PASS handoff-scan-negative
    PASS handoff-sdc-check-negative
    4 passed, 0 failed

The 1,400 MHz grade's checks passed 3 of 3 and its negative cases 4 of 4,
with the same lines, on views built from run final9's layout (run final13
wrote the same final DEF). The two grades' abstracts are the same file
byte for byte (``cmp``), since the 1,500 MHz floorplan takes its pins,
outline and macro places from the 1,400 MHz one.

As a reading, not a check: the clock-to-output arc of ``decision_valid`` in
the 1,500 MHz views starts at 480.0 ps in the SS view and 281.6 ps in the
FF view (first table entry, clock insertion included), so the fast view
does not carry the slow corner's delays.

Release 1.1
-----------

The views of release 1.1 come from run final9: ``make handoff`` inside its
``make signoff`` on a clean clone of 98b8c7f, then ``make handoff-checks``
and ``make handoff-checks-negative`` on the same build. The hand-off now
ships ``greipaldin_eq_overlap.tcl``, and the abstract's read-back takes the
kit's technology LEF unchanged and holds every signal pin to a track of its
layer. The checks::

    PASS handoff-lef-check
    PASS handoff-sdc-check
    PASS handoff-model-check
    3 passed, 0 failed

    Tracks (layer, axis, track patterns, signal pin shapes, off track)
      M4   Y   1   218     0
      M5   X   1   162     0
      M6   Y   1   166     0
      supply pin shapes, not judged: 74
    PASS sdc_func_SS: 8 clock checks and 25 port buses within 1.0 ps (and func FF, shift SS and FF)
    PASS model_SS: 0 clock checks and 17 port buses within 2.0 ps, 8 listed only (and FF)

The negative cases failed as they should, but for one. Release 1.1's pin
placement put ``host_clk`` on M4, and the abstract case's pattern still
named M6, so ``handoff-lef-check-negative`` failed for want of its own
message while the check did fail on the pin::

    FAIL handoff_lef: pin host_clk off the M4 tracks: y centre 119.35, nearest track 119.34

The pattern now takes any layer (commit after 98b8c7f). With it, the case
ran again on run final9's views and passed both parts (spoiled abstract,
and the abstract read without the overlap layer). The SDC, model and scan
negative cases passed in the same run.

Release 1.0
-----------

The views of release 1.0 come from run final7: ``make handoff`` inside its
``make signoff`` on a clean clone of cb4097c, then ``make handoff-checks``
and ``make handoff-checks-negative`` on the same build, with the default
``HANDOFF_CPUS`` and ``HANDOFF_THREADS=8``. The checks took about 10
minutes. Run handoff1 had first run the same scripts on an earlier layout
(ECO setup WNS 12.9 ps at SS), on one core, and its figures are kept below
where they explain a design choice.

The views
---------

=========================================  ===========================================================
file in ``build/flow/handoff/``            state
=========================================  ===========================================================
``greipaldin_eq.gds``                      the final GDS, linked
``greipaldin_eq.lef``                      own abstract, read back and checked
``greipaldin_eq_overlap.tcl``              overlap layer for OpenROAD, a copy of ``flow/handoff_overlap.tcl``
``greipaldin_eq.v``                        scan-inserted netlist, as before
``greipaldin_eq_SS.spef``, ``_FF.spef``    extracted afresh, one corner a session
``greipaldin_eq_SS.lib``, ``_FF.lib``      timing model, one corner a session, compared with flat timing
``greipaldin_eq_func_SS.sdc`` and 3 more   self-contained SDC of each mode and corner, checked
``greipaldin_eq_scan.stil``                16 chains, 16,700 flops, as STIL ScanStructures
``greipaldin_eq.sha256``                   checksums of the views, written last
=========================================  ===========================================================

The kit has one set of extraction rules, so the SS and FF parasitics are the
same. In run handoff1 their total capacitance agreed with ``6_final.spef`` to 0.01 fF, the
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
      south M5 33 33, supply M9 74 74, west M4 203 203, west M6 145 145, ...
    M5     326   99.987%      6.052
    M9     268   50.826%  22239.938
    PASS handoff_lef: outline, notch, 548 pins and obstructions on 9 layers agree with the DEF

That is run final7. M9 is half open because the supply straps are the pins themselves.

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
func, SS        7.3 / 7.3          23.9 / 23.9      below 0.05
func, FF        192.6 / 192.6      10.3 / 10.3      below 0.05
shift, SS       1822.1 / 1822.1    23.9 / 23.9      below 0.05
shift, FF       2326.8 / 2326.8    9.3 / 9.3        below 0.05
==============  =================  ===============  ============================

Figures are hand-off SDC / project constraints in run final7. Both sides
read the hand-off SPEF, which the layout tool extracts. Sign-off's own
extraction gave +15.3 ps of setup and +11.5 ps of hold for the same layout,
so the SPEF, not the SDC, makes the difference of 8 ps at SS. In run
handoff1 the largest difference of any port was 0.001 ps.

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
sample_ready        1      -0.5 / 0.0      -0.3 / -0.2
decision_*          33     -0.6 / -0.5     -0.5 / -0.3
readout_* outputs   260    -1.0 / -0.4     -0.6 / -0.3
reg_ack, reg_rdata  33     -1.0 / -0.5     -0.5 / -0.3
core_rst_n          1      +265.6 / -      +166.4 / -      not judged
host_rst_n          1      +270.7 / -      +159.7 / -      not judged
cfg_rst_n           1      +280.2 / -      +166.1 / -      not judged
scan_in             16     +278.1 / -      +171.2 / -      not judged
scan_out            16     -324.0 / -      -193.4 / -      not judged
clock ports         3      down to -324.0  down to -189.7  not judged
==================  =====  ==============  ==============  ==========

That is run final7: ``PASS model_SS`` and ``PASS model_FF``, 17 port buses
within 2.0 ps and 8 listed only.

The model's setup and hold arcs already hold the block's 5% derate, and its
clock-to-output arcs do not. Without the derate in the model's session the
outputs came out 24 to 36 ps optimistic at SS, so a top must derate the
model's delay arcs as ``set_timing_derate -cell_delay`` does.

The resets, ``scan_in`` and ``scan_out`` are bounded by max delays that
ignore clock latency. The model's arcs carry that latency, so under the same
bound the model reads those inputs 160 to 281 ps optimistic and ``scan_out``
193 to 324 ps pessimistic (run final7). A clock port's slack covers the block's internal
paths, which the model leaves out. These rows are listed and not judged.

Scan chains and negative cases
------------------------------

The scan description is traced in the hand-off netlist and held to the
flow's chain report, chain by chain (length and last flop)::

    SCAN DESCRIPTION PASS: 16 chains, 16700 flops, lengths 545 to 1095, as the flow's report lists them

Each check failed on its bad input (``make handoff-checks-negative``, run
final7)::

    FAIL handoff_lef: 1 obstructions on M5 reach into the notch, such as (285 155.76 287 175.76)
    FAIL handoff_lef: pin sample_valid: shapes differ from the DEF's, such as M4 (177.6 104.048 178.1 104.072), ...
    FAIL handoff_lef: no overlap shapes: the outline reads as a rectangle
    FAIL sdc_spoiled: port cfg_clk max slack 145.3 ps against 159.3 ps; port sample_data[11] max slack
      172.8 ps against 177.8 ps; port sample_valid max slack 180.1 ps against 185.1 ps; port scan_out[0]
      max slack 145.3 ps against 159.3 ps
    FAIL model_spoiled: port sample_valid max slack 173.1 ps against 183.1 ps
    SCAN DESCRIPTION FAIL: chain 3: 1095 flops in the netlist, 1 in build/flow/handoff_check/negative/scan_chains.rpt

Overlap layer and pin tracks
----------------------------

The abstract check first read an edited copy of the kit's technology LEF
with the overlap layer restored. OpenROAD would not take that layer from a
small LEF file of our own read after the technology. Read as a library,
the file's layer was ignored and the abstract's overlap shapes were
dropped with ODB-0176 (undefined layer). Read with ``-tech``, it made a
second technology, and reading the abstract then stopped with ODB-0432. So
``greipaldin_eq_overlap.tcl`` adds the layer in the database, and ``make
handoff`` ships it with the views and lists it in the checksums. The check
reads the kit's technology LEF unchanged, that file and the abstract, and
now also holds every signal pin's centre line to a track of its layer.

These were run on a copy of run final7's flow folder. ``make handoff``
rebuilt the views in about 19 minutes (``HANDOFF_CPUS=0-3``,
``HANDOFF_THREADS=4``), and every view but the new file kept its
checksum. ``make handoff-lef-check`` then printed::

    LEF overlap shapes: (0 0 297 102.06) (0 102.06 178.2 185.76)
    Tracks (layer, axis, track patterns, signal pin shapes, off track)
      M4   Y   1   225     3
      M5   X   1   162     1
      M6   Y   1   159     0
      supply pin shapes, not judged: 74
    FAIL handoff_lef: pin core_clk off the M5 tracks: x centre 178.8, nearest track 178.812
    FAIL handoff_lef: pin core_rst_n off the M4 tracks: y centre 102.66, nearest track 102.636
    FAIL handoff_lef: pin sample_ready off the M4 tracks: y centre 105.06, nearest track 105.036
    FAIL handoff_lef: pin sample_valid off the M4 tracks: y centre 104.06, nearest track 104.076

The four are the pins at the notch's inner corner that the integration
notes list as open, and the rest of the check agreed with the DEF as
before. core_rst_n and sample_ready lie midway between two tracks. A
throw-away copy of the abstract with the four pins moved to their nearest
tracks had none off track, and with the same move in a copy of the final
DEF the whole check passed. ``make handoff-lef-check-negative`` printed,
among the earlier lines::

    FAIL handoff_lef: pin host_clk off the M6 tracks: y centre 121.114, nearest track 121.104
    PASS handoff-lef-check-negative (spoiled abstract)
    FAIL handoff_lef: the technology read back has no overlap layer
    FAIL handoff_lef: no overlap shapes: the outline reads as a rectangle
    PASS handoff-lef-check-negative (without the overlap layer)

The spoiled abstract moves host_clk 0.01 um up, and the second case reads
the good abstract without the overlap file. The SDC and model checks were
not run again on this build.

Not checked
-----------

The SDC check and sign-off's slack come from OpenROAD sessions of our own,
not from ``signoff run`` on these views. The model check runs in the layout
tool's timer. The abstract carries no antenna data, and no top has routed
to it. The supply straps are not held to the M9 tracks, and their centres
lie 4 nm off them. The overlap file has been read by OpenROAD only. No tester program has read the STIL file, and its ``!`` marks come
from the chain trace, not from a shift simulation of the hand-off netlist.
The model covers the functional mode only.
