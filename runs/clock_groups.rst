Scheduled clock groups on trees of their own
============================================

The skew schedule puts three groups of core_clk sinks at an offset from the
mean of the unscheduled sinks: the 16 buffer macros and the 32 clock pins of
the histogram register files at -60 ps, the eight decision-carry copies at
+40 ps. After routing, each sink must lie within 15 ps of its schedule at
SS. The build we started from (the flow as it stood, rebuilt in this tree)
missed that on two groups, and the ECO's clock rounds did not converge.

Cause
-----

Each macro pair hung on its own chain of buffers from whatever tree net
came nearest to its target: the eight buffer-group chains tapped four
different nets, and the histogram pairs sat behind their gate, which was
moved up the tree with a delay chain for its own registers. Every chain
was fitted alone on the placement estimate, so the group's spread came
from eight or twelve independent errors, not from one structure. The
estimate priced the chains' long wires wrongly by up to 40 ps, and the
last cell of some chains stood 80 um from its macro pin. The ECO then
padded chains that share their upstream nets, so a step on one moved the
others. In the log of the old ECO the worst chain went from 62.2 to 33.9,
20.0 and 22.6 ps off in three rounds, and the rounds stopped there. Its
detailed routes (and every later one) end with the flow's 6,418 markers,
which are all in the grid, between abutting macros or at four port pins,
and were there before the clock work (see below).

What we built
-------------

Each group now has one tap on the core_clk trunk, one root delay chain and
a root buffer at the tap, and below the root a balanced tree of its own:

* buffer group: the tree builder's tree on the group net (30 buffers, one
  leaf for each macro), tapped behind the trunk delay cell;
* histogram group: the tree builder's tree to the four updater clock gates,
  balanced at the gates. Behind each gate, a branch buffer with a leaf for
  each register file, which drives both its clock pins, and a return buffer
  behind a delay chain for the gate's own 325 registers, fitted to the
  core_clk mean. A branch delay matches the four branches to the latest;
* decision carry: one leaf for the eight copies, tapped on the west-arm tap
  net, the latest trunk net from which the group still meets its offset.

The tap is the latest trunk net from which the group's tree, without a root
delay, still comes 5 ps before its target; the root delay then sets the
offset. Group trees are SLVT (an LVT tree to the far buffer macros took
220 ps, all that the group has ahead of the trunk delay); their leaves are
LVT so that the trim can move each one either way by its flavour alone.
The host_clk and cfg_clk roots got the same return buffer and chain in
place of their hang chains. The root, branch and return delays are fitted
once the whole clock is built and again after timing repair, against the
mean that repair leaves.

A new stage, ``make trim`` (``flow/9_clock_trim.tcl``), runs between
``finish`` and ``eco`` on the extracted wires. Each round reads every sink.
Root delays go to the middle of their group's spread, return delays to the
core_clk mean, and each leaf with a sink outside 5 ps of its schedule takes
the flavour that brings it nearest. Flavour swaps keep the footprint and the
wires, so the timer's answer on the same SPEF is exact and needs no route.
What is still outside then takes a longer or shorter chain or another leaf
size, and only those cells are legalized (every other cell locked) and
routed. The stage ends when nothing is outside. The ECO no longer touches
the clock; it repairs setup and hold only if either fails.

Results
-------

Run clock_groups, from the CTS stage through the ECO, 4 threads on cores 0
to 3. The CTS stage's estimate after repair::

    after repair: group buffer planned -60 ps, mean -60.0 ps, -62.8 to -55.8 ps, worst sink +4.2 ps off
    after repair: group histogram planned -60 ps, mean -56.7 ps, -68.8 to -51.5 ps, worst sink -8.8 ps off
    after repair: group decision carry planned +40 ps, mean +40.2 ps, +40.2 to +40.3 ps, worst sink +0.3 ps off

Routed and extracted, before the trim, the buffer tree's spread had grown
from 7 to 33 ps (-92.6 to -59.1 ps) and the histogram's was 17 ps. One
round closed both::

    9_clock_trim: round 1, 30 moves by flavour, 7 outside the window
    9_clock_trim: round 1, 7 moves, 5 cells placed and routed, 0 outside the window

The ECO found setup and hold met and passed the database through. The
project's clock check on the ECO's layout and its SPEF
(``make clock-schedule OWN_SPEF_SS=build/flow/6_final.spef``)::

    core_clk mean insertion 342.0 ps over 15318 unscheduled sinks (333.9 to 351.1 ps)
    group buffer: planned -60 ps, measured -60.4 ps, worst sink +4.9 ps off
    group histogram: planned -60 ps, measured -60.7 ps, worst sink -4.9 ps off
    group decision carry: planned +40 ps, measured +38.1 ps, worst sink -2.1 ps off
    PASS clock_schedule: mean core_clk insertion 342.0 ps, every limit and group met

.. list-table:: Before (the build we started from) and after (run clock_groups), SS nominal, extracted
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - buffer group mean, worst sink
     - -69.8 ps, -23.7 ps off
     - -60.4 ps, +4.9 ps off
   * - histogram group mean, worst sink
     - -62.8 ps, -17.3 ps off
     - -60.7 ps, -4.9 ps off
   * - decision carry mean, worst sink
     - +36.0 ps, -4.1 ps off
     - +38.1 ps, -2.1 ps off
   * - core_clk unscheduled insertion
     - 338.6 to 360.9 ps (mean 347.8)
     - 333.9 to 351.1 ps (mean 342.0)
   * - unscheduled skew core_clk, host_clk, cfg_clk
     - 22.3, 4.7, 2.8 ps
     - 17.2, 6.4, 2.6 ps
   * - largest clock-pin slew in the groups
     - 150 ps
     - 110 ps
   * - hold buffers (own check)
     - not measured on this build (4.47% in run final4)
     - 4.11% of cell area
   * - setup at SS, hold at FF (flow's own, after the ECO)
     - +12.9 ps, +14.1 ps
     - +11.4 ps, +11.1 ps
   * - router markers, flow's count (on signal nets)
     - 6,418 (16)
     - 6,418 (16)

SLVT is 16.0% of the cells (own check, limit 32%). Every before figure
comes from the old build's logs and the clock check on its layout, run
before our changes.

Notes
-----

* The flow's 6,418 markers are the same, rule by rule, after detailed
  route, the trim and the ECO, and the same as before: 6,402 minimum-area
  markers on VDD and VSS stacks, 12 spacing markers between abutting buffer
  macros and 4 off-grid markers at the pins of core_rst_n, sample_valid,
  sample_ready and core_clk. None lies on a clock net that we added. Sign-off's
  routing check was not run here.
* Slack after the ECO is 1.5 ps (setup) and 3.0 ps (hold) below the
  earlier build. Both worst paths are between lane registers, not through a
  group; the ECO repaired nothing because nothing failed. A margin in the
  ECO's repair would win it back, and was not tried.
* The timing lines that the route stage and the ECO print before they read
  the SPEF back do not use the extraction: the same wires read 46.7 / -9.5
  ps in ``8_route`` and 11.4 / 11.1 ps once read through the SPEF. The ECO
  now reads it before it decides.
* The routed groups came out early (buffer group -75.5 ps before the
  trim), as the old chains had. The trim took that up with the root cells'
  flavour and slower leaves: 31 cells changed flavour and 5 leaves size,
  no chain longer or shorter. The histogram's root delay is a single cell,
  so a group that came out late would have little room there; that case
  did not arise.
* Sign-off itself, the clock-pin slew at the typical corner and the other
  own checks than clock schedule, hold buffers, SLVT share and clock slew
  were not run on this layout.
