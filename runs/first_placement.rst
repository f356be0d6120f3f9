First placement
===============

The first placement (``make reports``) runs the whole flow from the current
RTL: synthesis, the L floorplan, the power grid, the scan swap, timing-driven
global placement, stitching of 16 chains, electrical and timing repair and
legal placement. Timing is at SS with 5% OCV on cells and nets, 10% on the
macros and the specification's uncertainty, with ideal clocks. The picture
is ``placed_layout.png`` (from ``make picture``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells, area
     - 96,933 cells, 14,362 um2 (91,174 and 12,714 um2 at the floorplan)
   * - Utilization of the L
     - 62.9% at the floorplan, 66.5% placed (box 297.00 x 185.76 um, notch 118.80 x 83.70 um)
   * - Setup WNS, TNS (core_clk worst: ``u_lms_adapter.tap_copy[135]`` to ``gen_lane[9].u_lane.ffe_low[58]``)
     - +22.3 ps, 0 ps
   * - Hold WNS (ideal clocks)
     - +23.6 ps
   * - Threshold mix
     - RVT 63.7%, LVT 31.5%, SLVT 4.8%
   * - Global placement overflow
     - 0.0995
   * - Scan
     - 16,695 scan flip-flops in 16 chains (cfg_clk 545, host_clk 828, core_clk 14 of 1,087 to 1,095)

Regional density (R7)
---------------------

Cell area after scan, repair and the tie and port buffers, over each
region's free area (the region less its macros, as the plan counts it) and
over its rows:

.. code-block:: text

   long arm, lanes                              11396 um2: 67.1% of 16976 um2 of rows, 58.5% of 19481 um2 free
   long arm, west end (histograms 0 and 1)        934 um2: 67.8% of 1377 um2 of rows, 31.5% of 2966 um2 free
   west arm                                      2032 um2: 67.0% of 3035 um2 of rows, 28.8% of 7050 um2 free

By the plan's count the lanes region is at 58.5%, just under 60%, and the
other two are far below. The rows are fuller: halos, the pin channels and
the core margin carry no rows, so every region's rows stand at 67%, and the
global placer raised its target density from 60% to 66% (GPL-0302). The
lanes region is the one to watch, since the clock tree and hold repair will
add cells there. The densest 20 um bin (83%) lies at the west end of the
lanes, next to the histogram macros of updaters 0 and 1. No congestion map
was made yet.

readout_tready (R8)
-------------------

``readout_tready`` drives three gates through its buffers and reaches 265
timed endpoints, the output register stage and the skid buffer. Its worst
path meets with 101.7 ps to spare at 550 ps outside and 30 ps of uncertainty,
before the clock tree.

scan_enable
-----------

scan_enable is held low in func mode, so repair buffers it only for slew and
capacitance. In shift mode its latest arrival at an SE pin is about 2.2 ns,
which meets 4 ns with 1.6 ns to spare; a timed tree for it is still to be
built.

Not checked
-----------

Nothing was routed, so there is no overflow map, DRC count or extracted
timing. Hold was read with ideal clocks only. The drop estimate is in
``power_grid.rst``.

Sign-off's early check on this layout, with the port budgets of shift mode
and of the scan ports added to a copy of the configuration, gave SIGNOFF
PARTIAL with lock, placement (taps), constrained, exceptions and sdc passed.
