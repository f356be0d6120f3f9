Greipaldin-EQ integration notes
===============================

Greipaldin-EQ is one flat, L-shaped hard block, ``greipaldin_eq``, and the
analyzer ASIC carries four copies of it, one per acquisition channel. Each
copy takes stored records from its acquisition memory controller at 16
samples per cycle of core_clk, sends 16 PAM4 decisions a cycle to the
pattern checker, and gives the host the equalized slicer inputs and the
histograms over AXI4-Stream. The bounding box is about 293 x 183 um, and the
acquisition memory controller sits in the notch at its northeast corner
(see Greipaldin-EQ floorplan and clocking for the sizes).

Ports
-----

The formats, the register map and the handshakes are given in the
Greipaldin-EQ interface specification. Here are the ports by interface,
with the edge on which they are placed and their budgets outside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 18 20

   * - interface
     - ports
     - clock
     - edge
     - budget outside
   * - sample input
     - ``sample_data[127:0]``, ``sample_valid``, ``sample_ready``
     - core_clk
     - notch's inner edges
     - input 290 ps, ready output 290 ps
   * - decision stream
     - ``decision_data[31:0]``, ``decision_valid``
     - core_clk
     - east end of the long arm
     - output 360 ps
   * - readout
     - ``readout_tdata[255:0]``, ``readout_tvalid``, ``readout_tlast``,
       ``readout_tuser[1:0]``, ``readout_tready``
     - host_clk
     - west
     - output 500 ps, tready input 550 ps
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - cfg_clk
     - west
     - 5 ns each way
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     -
     - notch's inner corner
     -
   * - other clocks and resets
     - ``host_clk``, ``host_rst_n``, ``cfg_clk``, ``cfg_rst_n``
     -
     - west
     -
   * - scan
     - ``scan_enable``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - scan_clk
     - south
     - shift mode only

Budgets are at SS with OCV and count from the mean clock arrival at the
block's registers. The neighbours are assumed to drive every input with a
BUFx2 and to load every output with 5 fF. Every input is registered at its
pin and every output comes from a flip-flop, except ``readout_tready``,
which enables the readout's output register stage in the same cycle.

Clocks
------

core_clk (1.4 GHz) is synchronous with the acquisition memory controller
and the pattern checker. host_clk (1.0 GHz) and cfg_clk (100 MHz) are
asynchronous to it and to each other. In shift mode the tester drives all
three clock pins with the 250 MHz scan clock.

The core_clk neighbours balance against the block's insertion delay. The
tree is built so that every unscheduled core_clk sink arrives between 320
and 380 ps after the pin at SS. The macros and the carry register copies
are clocked at planned offsets from the mean of those sinks, which the skew
schedule gives. The measured means at SS are:

==========  ============================  ============================
clock       mean insertion (final1)       mean insertion (final4)
==========  ============================  ============================
core_clk    335.7 ps (321.6 to 347.4 ps)  347.9 ps (338.1 to 360.9 ps)
host_clk    344.6 ps                      352.6 ps
cfg_clk     346.1 ps                      353.1 ps
==========  ============================  ============================

The hand-off views of a layout (``make handoff``) carry that layout's
figures; those of run final4 are the ones above.

Resets
------

``core_rst_n``, ``host_rst_n`` and ``cfg_rst_n`` are active low, asserted
asynchronously and released inside the block on their own clock. Each
must be held for at least 4 cycles of its clock, and the clock must run
during that time. The resets can be used alone or together, and what each
does alone is given in the interface specification. Every domain must be
reset after scan shift.

After a core reset the acquisition memory controller must abandon the
record it was sending and start again at beat 0 of a record, because the
sample input carries no record marker. ``sample_ready`` stays low until
the core has recovered and holds the register file's configuration, so the
controller can simply wait for it.

On the readout, a packet cut by a core reset is completed with filler beats
(``readout_tuser`` 3), and the host can tell it from a complete packet by
that field. A host reset drops the packet being read out and counts it in
DROPPED_COUNT.

Power
-----

The block has one supply pair, VDD and VSS. Its grid is on M8 and M9 with
straps 1.92 um wide, 8 um apart on each net, and signals stay on M1 to M7. The grid was designed for feed points at a bump array of about
40 um per rail over the block, and the chip must supply at least that. The
static IR-drop target is 2% per rail (14 mV at 0.7 V) from those feed
points down to the cells, at the workload's power. This is the block's own
share, and the drop in the chip's grid and package above the feed points
adds to it.

The power at TT is estimated at 88 mW for the 32 macros (3.0 mW for each
256x64 and 2.5 mW for each 128x64 macro) and 60 to 100 mW for the logic, so
150 to 190 mW a copy. Sign-off's power check on the workload's activity
measured 263.6 mW at TT in run final3, 212.5 mW of it in the macros, whose
Liberty views carry internal power besides the figures above. The feed
points that sign-off's drop check uses are those of a 40 um array of 16 um
pads on M9, VSS shifted by half a pitch (signoff/power_sources.toml, written
by scripts/power_sources.py from the grid).

The notch
---------

The notch belongs to the acquisition memory controller. The block puts no
rows, cells, wires or power grid there, and its sample pins face the
controller across the notch's inner edges.

Hand-off views
--------------

=====================  ======================================================
view                   contents
=====================  ======================================================
GDS                    the routed block, merged with the cells and macros
LEF                    the abstract with pins, obstructions and supply pins
Liberty                timing models at SS and FF
netlist                the scan-inserted, routed netlist
SPEF                   parasitics of the routed block
SDC                    constraints for the functional and the shift mode
skew schedule          Greipaldin-EQ skew schedule, with measured offsets
=====================  ======================================================

``make handoff`` builds the views from a clean checkout. None has been
produced yet.

The macros' Liberty views are typical only. Every figure that rests on
them, such as the timing of the macro paths and the block's power, is an
estimate and carries a 10% derate on the macro timing.
