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
     - 96,934 cells, 14,362 um2 (91,174 and 12,714 um2 at the floorplan)
   * - Utilization of the L
     - 62.9% at the floorplan, 66.5% placed (box 297.00 x 185.76 um, notch 118.80 x 83.70 um)
   * - Setup WNS, TNS (core_clk worst: ``u_lms_adapter.tap_copy[135]`` to ``gen_lane[9].u_lane.ffe_low[58]``)
     - +22.3 ps, 0 ps
   * - Hold WNS (ideal clocks)
     - +23.3 ps
   * - Threshold mix
     - RVT 63.7%, LVT 31.5%, SLVT 4.8%
   * - Global placement overflow
     - 0.0995
   * - Scan
     - 16,695 scan flip-flops in 16 chains (cfg_clk 545, host_clk 828, core_clk 14 of 1,087 to 1,095)

Regional density (R7)
---------------------

Cell area over the row area of each region, after scan, repair and the
tie and port buffers:

.. code-block:: text

   long arm, lanes                              11396 of   16976 um2, 67.1%
   long arm, west end (histograms 0 and 1)        934 of    1377 um2, 67.8%
   west arm                                      2032 of    3035 um2, 67.0%

Every region is over the plan's 60%. At 63% of the L the rows hold the
synthesized cells at 60% already: of the 29,560 um2 of the L that the macros
leave, 8,500 um2 are halos, pin channels and the core margin, which carry no
rows. Scan and repair add 13% of cell area on top. The global placer raised
its target density from 60% to 66% for the same reason (GPL-0302). The
densest 20 um bins (83% at the west end of the lanes, next to the
histogram macros of updaters 0 and 1) show where routing will be hardest. Meeting 60% needs either a lower
starting utilization or rows in the pin channels; both change the outline
and are for the plan to decide. No congestion map was made yet.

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
