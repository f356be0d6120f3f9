Grid rules, port buffers, scan_enable and scan constraints
===========================================================

The first whole sign-off run on the routed layout failed drc in the power
grid, port_buffers and SE slew in electrical, and three slack items. This
record covers the changes to stages 1 to 5 and the constraints that answer
them. The back-end stages were not run on the new placement here.

Power grid
----------

The grid stacked from every M9 strap down to the M2 rails, so each stack
left an M7 pad as wide as the strap (1.6 um), and the kit allows M7 no wider
than 0.64 um (M7.W.2). The M8 straps were drawn by script around the other
net's stacks, which left small M8 pieces and notches (M8.A.1, M8.L.1,
M8.S.1), and their V8 cuts landed on top of pdngen's own V8 cuts in the
stacks of the same net, which merged cuts and broke the exact 40 nm width
and the 57 nm spacing (V8.W.1, V8.S.1-2).

The grid now has M7 straps 0.544 um wide (the widest entry of M7's width
table) under every M9 strap, and pdngen draws all of it in one pass: each
rail stacks up to an M7 strap of its net, M7 joins M8 where they cross, and
M8 joins M9 where they cross. No stack passes through M8, so the M8 straps
run whole and need no windows. The cut pitches are 78 nm up to V7 and
114 nm for V8. Where an M7 strap only partly covers a macro pin, pdngen's
stack gets a 96 nm tall M4 pad under 481 nm wide (M4.W.3) and fill of the
same kind on M5; those stacks (275 vias and fill shapes) are dropped and the
single-cut stacks of ``flow/mesh.tcl`` take their place. The notch cut now
shortens a strap along its length, so a strap that straddles the notch's
edge keeps its width.

The grid was checked without routing: ``2_pdn.def`` streamed to GDS with
the kit's cell layouts left out and the macros as their LEF views, and the
flow's KLayout deck run on it with only the rules from V2 upward.

.. list-table::
   :header-rows: 1

   * - Rule (grid alone, whole die)
     - M8 bars and M9 stacks
     - M7 landing straps
   * - M7.W.2
     - 7,725
     - 0
   * - V8.S.1-2
     - 30,235
     - 0
   * - V8.W.1
     - 18,204
     - 0
   * - M8.A.1, M8.L.1, M8.S.1
     - 2,672, 125, 80
     - 0
   * - M4.W.3, M5.W.3 (first try, before dropping the narrow stacks)
     - 0
     - 110, 110
   * - Rules that stock blocks break too (V*.AUX.2, M5.W.2, M8 widths)
     - 564,710
     - 275,996

Both nets pass check_power_grid. The first drop estimate (``make reports``,
same bumps and activity as before) moved from a mean of 8.2 mV to 10.2 mV at
the cell pins, with the worst at 38.7 mV against 38.6, and 28,727 cells over
2% against 12,550. The current now passes through M7 between the rails and
the mesh, which costs about 2 mV on average.

Port buffers and scan_enable
----------------------------

Placement now runs buffer_ports on inputs and outputs once the chains are
stitched (198 input and 343 output buffers). scan_enable, which
buffer_ports passes over because of its case analysis, gets its port buffer
from insert_buffer with its own cell and net names. For electrical repair
the case analysis on scan_enable is lifted, so that repair_design sees the
slew at every SE pin and builds the net's tree, and is set again before
timing repair. Repair runs with a slew margin of 25%, so that the SE pins
keep room for routed wires.

.. list-table::
   :header-rows: 1

   * - Figure (placed, SS, estimated wires)
     - Before
     - After
   * - Signal ports without a buffer of their own
     - 23 (sign-off, routed)
     - 0
   * - Worst slew at an SE pin
     - 388 ps (sign-off, routed)
     - 250 ps, none over 320 ps
   * - readout_tready worst setup slack
     - 103.4 ps
     - 120.5 ps (5 levels of buffers)
   * - Cells, area
     - 96,933, 14,362 um2
     - 97,000, 14,373 um2
   * - Setup WNS, hold WNS (ideal clocks)
     - +22.3 ps, +23.6 ps
     - +20.4 ps, +25.1 ps

Constraints
-----------

In func mode scan_in reaches only SI pins, which no flip-flop selects while
scan_enable is held low. The bound on those paths was one core_clk period,
of which the scan ports' own input delay took half, and 16 endpoints missed
it by up to 184 ps. They are now bounded to one scan_clk period (4000 ps),
since scan_in only has to settle before the first shift edge, and shift
mode times the same paths at its own budget.

Outputs in shift had -min 0, while the tester strobes a quarter period
(1000 ps) before the next edge. Their -min is now 500 ps, half of that
window, and the shift-mode output budgets in the sign-off configuration
changed from [0.0, 1.0] to [0.5, 1.0] ns to allow it. The four same-clock
false paths in shift mode now name the scan shift simulation
(``make scan-shift``), which toggles every functional input and reset at
random while shifting and checks every bit at scan_out.

After the clock tree
--------------------

The clock-tree stage of the back end (``make cts``) was run once on this
placement in a scratch build folder. It reported:

.. code-block:: text

   6_cts: setup WNS 15.2 ps TNS 0.0 ps at SS, hold WNS 5.2 ps at FF, 14.2 ps at SS
   6_cts: shift mode setup WNS 1888.8 ps at SS, hold WNS 5.2 ps at FF, 14.2 ps at SS

On that database, with propagated clocks and estimated wires at SS, the
worst SE slew was 177 ps, the worst hold slack from scan_enable in shift
mode +77.2 ps, the worst output hold in shift mode +551.3 ps, and every
signal port still had a buffer of its own.

Not checked
-----------

Nothing was routed, so the routed drc, slack and electrical items of
sign-off were not rerun. Shift-mode hold at the SE pins was read at SS only
by our own session; the FF figure is the stage's own, over all endpoints. The
M4.S.2, M5.S.2, V4.S and V6.S markers of the routed run lie between signal
wires and the grid, and the grid alone shows none of them. The drop estimate
still misses the 2% target at about 29% of the cells.
