Clock tree to GDS
=================

The back end takes the placed database through the clock tree
(``make cts``), global route (``make groute``), detailed route
(``make route``), antenna check and fill (``make finish``), the post-route
ECO (``make eco``) and the GDS merge (``make gds``). Every stage times setup
and hold at SS and FF together, in the functional and the shift mode. The
figures below come from the runs that decided something, in the order they
were made.

Clock tree
----------

The core_clk pin sits at the notch's inner corner. A root buffer at the pin
feeds three tap buffers at the centroids of the sinks of the west arm and
of the two halves of the long arm, and the tree builder balances the tree
below them. The trunk is SLVT and the tree LVT, on M5 wire values: a trial
with RVT buffers had given a mean of 396 ps, over the 380 ps limit. A delay
cell ahead of the trunk root centres the registers in their window, and
the scheduled groups tap the clock ahead of it.

Each scheduled group hangs on the tree behind its own chain of buffers,
one chain for each macro pair and for each pair of carry copies. A chain
starts at a tree net early enough for its target and ends at its sinks.
The histogram macros stay behind their updater's clock gate. That gate is
upsized to ICGx4 and moved up the tree until its macros arrive on
schedule, and a delay chain behind it gives its own 325 registers their
time back. The host_clk and cfg_clk trees get a delay chain at their roots
that brings them to the core_clk mean, because in shift the three pins
carry one clock and the ports of those domains are timed against its mean.

.. list-table:: Clock arrivals at SS, nominal, from the clock script
   :header-rows: 1

   * - Layout, parasitics
     - core_clk mean, range (ps)
     - buffer group, worst sink off
     - histogram group, worst sink off
     - decision carry, worst sink off
   * - Tree, placement estimate
     - 366.4, 326.2 to 378.3
     - -57.5, +22.6
     - -55.6, +55.4
     - +38.3, -1.8
   * - Routed, extracted
     - 355.3, 318.1 to 365.7
     - -86.6, -51.0
     - -76.8, -51.4
     - +29.1, -11.0
   * - After the ECO, extracted
     - 358.4, 346.0 to 369.8
     - -62.5, -14.7
     - -59.2, +29.6
     - +45.6, +5.6

The placement estimate prices the long chain wires 25 to 50 ps slower than
extraction does, so the groups came out early after routing. The ECO stage
retimes every chain on the extracted wires, in six rounds that are each
routed and extracted. The first version rebuilt whole chains on the
estimates and swung by up to 130 ps a round. A step is now made at the
sinks, where the estimate holds: pad buffers for an early chain, fewer
pads or other pad cells for a late one, at 0.6 of the miss. After the
ECO the unscheduled sinks of core_clk lie in 23.7 ps, host_clk and cfg_clk
(now at 366.8 and 360.5 ps) in 4.1 and 5.8 ps, and only one macro pair
misses its schedule: the pair of updater 0 nearest its clock gate
(``gen_histogram[0]...gen_level[0]``, +29.6 ps), whose chain moved when the
delay chain behind the same gate was padded in the fifth round.

Macro pins off the M4 tracks
----------------------------

The first detailed route stopped in pin access (DRT-0073): 5,584 macro pins
had no access point. The macros' signal pins are M4 squares of one track
width on their west edge, and the floorplan left them 4 to 36 nm off the
M4 tracks. The CTS stage now moves each macro by at most half a track
(-24 to +12 nm) onto the tracks, and moves the supply wires on M4 to M6 and
the vias up to M7 over it along, so every supply stack keeps its pad on
the supply pin. A check-only route of the placed database compared the
ways of doing it:

.. list-table:: Router markers on supply wires and macros, before signal routing
   :header-rows: 1

   * - Macros moved with
     - M4 shorts and spacing
     - Rect-only M4 to M6
     - M8 min step
   * - nothing
     - 2,123
     - 1,243
     - 125
   * - every via over the macro
     - 0
     - 5,456
     - 4,333
   * - supply shapes up to M7
     - 0
     - 0
     - 125

The floorplan should place the macros on the track grid itself; the move
in the CTS stage then does nothing.

Global route
------------

Overflow stays in one column, x = 40 to 50 um, from y = 0 to 100 um, at the
east edge of the histogram arrays of updaters 0 and 1. The arrays' pins
face channels inside the arrays, so the nets of the inner macros cross the
outer ones, and over a macro M6 is the only horizontal layer. Holding less
of M5 to M7 in hand took the overflow from 1,573 to 584 tracks; cutting
the upper layers' reserve over the macros alone made it worse (3,349).
Every overflowing edge still has free tracks. No overflow would need the
arrays' pin channels turned toward the updaters' logic.

Detailed route
--------------

The router leaves about 38,000 markers, and all but about 300 lie in the
power grid itself, where no signal wire is near: V8 cut spacing (22,213)
and cut shorts (4,932) between the M8 and M9 straps, and minimum area of
the single-cut supply stacks on M5 to M8 (about 10,500). These are in the
placed database already. Of the 300 on signal nets, 210 are at one register
file (``gen_histogram[3]...gen_level[0]``), whose pin channel is full, so
the router reaches some pins by a via from M5 that lands too close to the
macro's M4 blockage.

Sign-off, first routed layout
-----------------------------

``signoff run --only slack,electrical,clocks`` on the first routed layout:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
   fail slew/func/SS: 34 pins over; worst gen_lane[9].u_lane.u_clock_gate.u_icg/SE 0.3879 ns (at most 0.32)
   fail port_buffers: 23 ports meet logic with no buffer or pad between: readout_tready, reg_req, ...
   FAIL  slack        34 of 42 items passed
   fail setup/func/SS: -0.18425 ns, scan_in[14] to gen_lane[13].u_lane.ffe_low[61]$_DFF_P_/SI; 16 of 35887 endpoints miss
   fail hold/shift/FF: -0.033008 ns, scan_enable to gen_lane[5].u_lane.ffe_high[8]$_DFF_P_/SE; 4 of 52585 endpoints miss
   fail output_hold/shift/FF: -0.028281 ns, u_readout_stream.readout_tdata[186]$_DFFE_PP_/QN to readout_tdata[186]; 113 of 343 endpoints miss
   PASS  clocks

The fixes that followed: every stage now times the shift mode beside the
functional one, so repair sees its hold checks and the slew of the
scan_enable tree; an input port that meets logic gets a buffer; and the
host_clk and cfg_clk roots are delayed to the core_clk mean (see above).
The 16 scan_in endpoints are a constraint matter: the constraints give
scan_in an input delay from the mean clock arrival and also bound it by
``set_max_delay 714 -ignore_clock_latency``, so after the tree the input
delay alone (357 ps plus about 330 ps of latency) exceeds the bound.

Sign-off after the ECO
----------------------

The same three groups on the layout after the ECO (placement of 23:03,
constraints as committed at that hour, 6 clock rounds):

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
   fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[10], scan_out[3], ...
   FAIL  slack        42 of 43 items passed
   fail pending/*: nothing fails under the pending row greipaldin_eq:slack: remove the row
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.714 setup_slack_ns=0.0247 hold_slack_ns=0.007186

Every setup and hold item passes in both modes at SS, TT and FF; the one
slack failure is the pending list, which still names slack. The clock
script on the same layout:

.. code-block:: text

   core_clk mean insertion 358.4 ps over 15318 unscheduled sinks (346.0 to 369.8 ps)
   group buffer: planned -60 ps, measured -62.5 ps, worst sink -14.7 ps off
   group histogram: planned -60 ps, measured -59.2 ps, worst sink +29.6 ps off
   group decision carry: planned +40 ps, measured +45.6 ps, worst sink +5.6 ps off
   PASS hold_buffers: 3.94% of the cell area in hold buffers, limit 7%
   PASS slvt_share: 11.3% of the cells are SLVT, limit 32%

The CTS stage now buffers output ports too (the scan_out ports above), and
the ECO runs up to eight clock rounds.


On the new placement
--------------------

The last run took the placement of 00:58 (port buffers, a scan_enable
tree and a grid with M7 landing straps, from the stages before the clock
tree) through every back-end stage with output port buffers and eight
clock rounds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow, router markers
   * - clock tree
     - 2.5 min
     - +22
     - +5
     -
   * - global route
     - 1 min
     - +13.6
     - +6.4
     - 555 tracks on 541 edges
   * - detailed route
     - 1.5 min
     - +48.1 (extracted)
     - -20.6
     - 4,818 (242 on signal nets)
   * - ECO
     - 10 min
     - +5.9 (extracted)
     - +6.5
     - 4,867 (291 on signal nets)

.. code-block:: text

   core_clk mean insertion 335.1 ps over 15318 unscheduled sinks (320.7 to 348.1 ps)
   group buffer: planned -60 ps, measured -67.3 ps, worst sink -15.7 ps off
   group histogram: planned -60 ps, measured -57.0 ps, worst sink +29.3 ps off
   group decision carry: planned +40 ps, measured +36.7 ps, worst sink -3.3 ps off
   PASS hold_buffers: 3.45% of the cell area in hold buffers, limit 7%
   PASS slvt_share: 6.3% of the cells are SLVT, limit 32%

Sign-off's slack and electrical groups on this layout (``--out
build/signoff/backend_run3``) pass every item; each fails only on its
pending row, which no longer has anything to hold. The clocks group
passes all 16 items.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
   fail pending/*: nothing fails under the pending row greipaldin_eq:electrical: remove the row
   FAIL  slack        42 of 43 items passed
   fail pending/*: nothing fails under the pending row greipaldin_eq:slack: remove the row
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.714 setup_slack_ns=0.018616 hold_slack_ns=0.003957

The new grid leaves only minimum-area markers on the single-cut supply
stacks (2,288 on M5 and 2,288 on M6). The ECO's steps stop short of a
chain that is 10 to 15 ps off, because one pad buffer moves it by about
20 ps, and the macro pair of updater 0 next to its gate stays late: the
gate and its own delay chain share the net that the pair hangs on.

Not checked
-----------

DRC and LVS of the GDS were not run; sign-off's full run is kept for the
whole flow. The fake memories have no layout and stay black boxes in the
GDS.
