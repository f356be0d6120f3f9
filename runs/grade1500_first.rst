First timing reading of the 1,500 MHz grade
===========================================

The 1,500 MHz grade runs core_clk at 666 ps instead of 714 ps. Function,
outline, macros and port budgets stay as in the 1,400 MHz grade (the
specification's limits for the grade). Before the flow changes for it, we
ran the flow as it stands up to the clock-tree stage with only the core_clk
constraints moved, and sorted the worst setup paths at SS by class. Every
class meets, at placement and after the tree, with about the same worst
slack as the 1,400 MHz build. The faster clock costs cells and margin
spread over more endpoints.

What was run
------------

Run grade1500_first is commit c5a4fe1 from an empty build folder, pinned to
cores 0 to 6: ``make place``, ``make reports``, then the tree stage
(``build/flow/6_cts.odb``). It took about 9 minutes. The one change is in
``constraints/func.sdc`` and is not committed:

.. list-table::
   :header-rows: 1

   * - Constraint
     - 1,400 MHz
     - This run
   * - core_clk period
     - 714 ps
     - 666 ps
   * - scan_in input and scan_out output budgets, half a period
     - 357 ps
     - 333 ps

The bounds of one core_clk period stayed at 714 ps. They cover scan_out,
core_rst_n, the synchronizer first stages, the FIFO storage and the config
and status holding registers. The comment on the 80 ps clock transition
(which speaks of 357 ps phases) and the skew schedule's offsets (-60, -60
and +40 ps) were also left alone. Synthesis reran, since the constraints
are among its inputs, so the two grades are compared on different
netlists.

The 1,400 MHz figures come from a build of the same commit at 714 ps. Its
synthesis, placement and tree-stage stamps match the sources of c5a4fe1.
Its tree-stage report lists only the ten worst paths of each group, so a
short STA script read both grades' databases again. It is not kept in the
repository. It loads the tree stage as global routing does (both corners,
both modes, constraints read on the tree) and the placement as the
placement reports do (ideal clocks). It takes the worst path of every
endpoint at SS and sorts it by class. It gives the flow's own WNS wherever
the flow reported one (both grades after the tree, and the 1,500 MHz
placement).

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,500 MHz
     - 1,400 MHz
   * - Synthesis
     - 95,550 cells, 666 ps missed by 0 ps (estimate)
     - 91,740 cells, 714 ps missed by 1 ps (estimate)
   * - Placement repair, at its start (as the repair counts)
     - -219.0 ps, 101 ends failing
     - -131.3 ps, 79 ends failing
   * - Placement, setup WNS and TNS (ideal clocks)
     - +14.7 ps, 0 ps
     - +35.8 ps, 0 ps
   * - Tree-stage repair, at its start (10 ps margin)
     - -33.8 ps, 556 ends failing
     - -34.9 ps, 18 ends failing
   * - Tree stage, setup at SS
     - +15.2 ps, TNS 0 ps
     - +15.9 ps, TNS 0 ps
   * - Tree stage, hold at FF and SS
     - +2.5 ps, +12.6 ps
     - +5.0 ps, +15.0 ps
   * - Tree stage, cells, area, SLVT share
     - 105,972, 15,366 um2, 6.2%
     - 102,896, 15,030 um2, 7.7%
   * - Unscheduled core_clk insertion after repair
     - 375.7 ps mean, 361.7 to 384.3 ps
     - 365.0 ps mean, 357.5 to 372.9 ps

The lines of the tree stage::

    6_cts: setup WNS 15.2 ps TNS 0.0 ps at SS, hold WNS 2.5 ps at FF, 12.6 ps at SS
    6_cts: shift mode setup WNS 1642.5 ps at SS, hold WNS 2.5 ps at FF, 12.6 ps at SS
    6_cts: core_clk setup 15.2 ps at SS, hold 2.5 ps at FF
    6_cts: host_clk setup 86.4 ps at SS, hold 5.5 ps at FF
    6_cts: cfg_clk setup 4384.0 ps at SS, hold 11.7 ps at FF
    6_cts: failing setup ends at SS: 0 on scan ports, 0 others
    6_cts: 105972 cells, 15366 um2, SLVT 6.2% of the cells

Path classes
------------

Each endpoint counts in one class, by its worst path. A path touching a
port is a port path. Otherwise a path between two clocks is a crossing.
Otherwise a path starting or ending at a carry register or in the decision
resolver is a carry path, then one in a histogram updater is a histogram
path. A path from the sample buffer or the lane window register (the
``window`` register, which takes each block read from the buffer) to the
window, to the buffer's block register or to a lane is a buffer path.
Paths between lanes are lane paths, and the rest are other paths.

.. list-table:: Worst setup slack at SS, ps
   :header-rows: 1

   * - Class
     - Endpoints
     - Placed, 1,500
     - Placed, 1,400
     - Tree, 1,500
     - Tree, 1,400
     - Ends under 25 ps after the tree, 1,500 / 1,400
   * - Lane FFE and slicer
     - 8,354
     - +17.9
     - +35.8
     - +15.2
     - +15.9
     - 108 / 64
   * - Sample-buffer read into the lanes
     - 813
     - +14.7
     - +59.8
     - +18.1
     - +18.4
     - 32 / 24
   * - Histogram read and forwarding
     - 4,250
     - +54.4
     - +92.7
     - +27.6
     - +68.2
     - 0 / 0
   * - Decision carry and resolver
     - 942
     - +32.1
     - +75.9
     - +22.5
     - +23.9
     - 2 / 1
   * - Crossings' bounds (714 ps in both)
     - 855
     - +204.7
     - +144.2
     - +173.0
     - +234.2
     - 0 / 0
   * - Ports
     - 809
     - +39.0
     - +49.1
     - +39.6
     - +45.1
     - 0 / 0
   * - Other
     - 21,076
     - +17.9
     - +42.9
     - +19.5
     - +17.0
     - 68 / 28

No endpoint fails in any class at either stage. The macro reads themselves
are far from critical. The sample buffer's read into its block register
has +184.3 ps after the tree (+256.3 ps at 1,400 MHz), and the histogram
register files' read has +201.2 ps (+242.9 ps).

Worst paths after the tree
--------------------------

Latencies are the clock arrivals at the launching and capturing register,
late and early with their derates. Stages are the cell outputs along the
data path.

.. list-table::
   :header-rows: 1

   * - Class
     - From, to
     - Launch, capture
     - Stages
     - Largest cells
   * - Lanes
     - ``gen_lane[7].u_lane.ctle_copy[7]`` to ``gen_lane[7].u_lane.ctle_product[11]``
     - 394.0, 334.9 ps
     - 15
     - OA22x2 42.7 ps, AND2x2 38.6 ps, FAx1 37.8 ps, in a chain of full adders
   * - Buffer
     - ``window[51]`` to ``gen_lane[4].u_lane.ctle_product[11]``
     - 393.7, 335.5 ps
     - 11
     - FAx1 83.1 ps, AO222x2 63.5 ps, OA211x2 62.3 ps (fanout 14)
   * - Histogram
     - ``gen_histogram[3].u_histogram.c_forward[1]`` to ``d_data[56]``
     - 395.6, 340.1 ps
     - 13
     - AND4x2 50.6 ps, AO32x1 48.9 ps, BUFx6f 47.0 ps (fanout 30)
   * - Carry
     - ``u_decision_resolver.decision[1]`` to ``gen_lane[1].u_lane.slicer_input[10]``
     - 394.8, 342.5 ps
     - 16
     - INVx1 60.3 ps (fanout 14), OR2x2 43.6 ps, then a chain of MAJ and FA cells
   * - Crossings
     - ``u_config_transfer.holding_command[5]`` (cfg_clk) to ``core_command_valid`` (core_clk)
     - not counted (bound)
     - 6
     - BUFx3 85.5 ps (fanout 30), AO32x2 78.3 ps, AND4x1 67.7 ps
   * - Ports
     - ``decision_valid`` register to the port, 360 ps outside
     - 393.9, 337.8 ps
     - 2
     - port buffer BUFx2 60.5 ps, INVx2 49.1 ps
   * - Other
     - ``u_record_control.datapath_config[46]`` to ``u_lms_adapter.feedback_stage[33]``
     - 395.4, 340.7 ps
     - 12
     - XNOR2x2 77.3 ps, AO32x1 53.0 ps, INVx2 52.2 ps (fanout 23)

The ports path counts its 360 ps outside the block from the register
nearest the mean arrival (``gen_lane[11].u_lane.ffe_delay[38]``). Lines of
each report
(``report_checks -format full_clock_expanded``, SS)::

    lanes
          50.9    0.6  394.0 ^ gen_lane[7].u_lane.ctle_copy[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                       948.6   data arrival time
          29.9    0.8 1000.9 ^ gen_lane[7].u_lane.ctle_product[11]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
                 13.3  994.2   clock reconvergence pessimism
                -30.4  963.8   library setup time
                        15.2   slack (MET)
    buffer
          50.1    0.6  393.7 ^ window[51]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
                       942.9   data arrival time
          25.2    0.8 1001.5 ^ gen_lane[4].u_lane.ctle_product[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 13.3  994.8   clock reconvergence pessimism
                -33.8  961.1   library setup time
                        18.1   slack (MET)
    histogram
          16.7    0.3  395.6 ^ gen_histogram[3].u_histogram.c_forward[1]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
                       968.8   data arrival time
          13.8    0.3 1006.1 ^ gen_histogram[3].u_histogram.d_data[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 48.7 1034.8   clock reconvergence pessimism
                -38.3  996.5   library setup time
                        27.6   slack (MET)
    carry
          28.7    1.5  394.8 ^ u_decision_resolver.decision[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                       957.7   data arrival time
          26.4    1.8 1008.5 ^ gen_lane[1].u_lane.slicer_input[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 22.7 1011.2   clock reconvergence pessimism
                -31.0  980.2   library setup time
                        22.5   slack (MET)
    crossings
          21.5    0.0    0.0 ^ u_config_transfer.holding_command[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                       506.9   data arrival time
                714.0  714.0   max_delay
                -34.0  680.0   library setup time
                       173.0   slack (MET)
    ports
          51.6    1.0  393.9 ^ decision_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                       597.4   data arrival time
          17.5    0.6 1003.8 ^ gen_lane[11].u_lane.ffe_delay[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 13.3  997.1   clock reconvergence pessimism
               -360.0  637.1   output external delay
                        39.6   slack (MET)
    other
          45.2    0.9  395.4 ^ u_record_control.datapath_config[46]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
                       952.4   data arrival time
          22.3    0.4 1006.7 ^ u_lms_adapter.feedback_stage[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 20.5 1007.2   clock reconvergence pessimism
                -35.4  971.8   library setup time
                        19.5   slack (MET)

Reading
-------

These are readings of one run before routing, not results.

The flow closes 666 ps by spending cells. Synthesis adds 3,810 cells, the
tree stage ends 3,076 cells and 336 um2 above the 1,400 MHz build, and its
repair starts from 556 failing ends where the 1,400 MHz build had 18. The
worst slack after the tree is the 1,400 MHz figure again, but more
endpoints sit near it (108 lane ends under 25 ps against 64, and 68 other
ends against 28). The routed stages would show whether that margin holds,
and they were not run.

Every core_clk register path above launches near 394 ps and captures near
335 to 342 ps. Taken back to nominal, about 20 ps of that is skew between
the two ends, which hang on different trunk taps or behind a clock gate.
The other 35 ps or so is the 5% derate on either side of trees that share
little more than the trunk, so reconvergence gives back only 13 to 23 ps
(48.7 ps on the histogram path, whose two ends share their group tree). The
unscheduled sinks' insertion is also 10.7 ps later and 7 ps wider than at
1,400 MHz. We read this as the one lever that every class shares, since a
tree with a longer common path or less insertion would move them all.

In the lanes, the CTLE product (``ctle_copy`` to ``ctle_product``) and the
FFE sums keep the 1,400 MHz margin, with more of their ends near it. They
are where losses in the route would show first.

The sample buffer's own read has 184 ps to spare, so the buffer group's
-60 ps offset is not what limits that class. Its tight part is the window
register into the lanes' CTLE products, 11 stages of adder logic behind a
register with a fanout of 14. That was the worst path of the block at
placement (+14.7 ps). Copies of the window register for each group of
lanes would be the first thing we would try.

The histogram's forwarding compare (``c_forward`` to ``d_data``) went from
+68.9 to +27.6 ps, so it lost 41 of the 48 ps, while the lane, buffer,
carry and other classes came out within 3 ps of their 1,400 MHz worst. The
forward select drives 30 loads behind one buffer. The path still meets, but
it is the likeliest to need a change in the updater, for example a copy of
the select for each part of the word. Paths into the register files have
+75.3 ps.

In the decision carry class the worst path is the resolved decision fed
back into a lane's slicer input, not the carry loop. ``carry_in`` to the
slicer input has +28.7 ps (+39.2 ps at 1,400 MHz). This class shares the
lanes' margin, and nothing in it points at the carry group's +40 ps offset.

The crossing bounds stayed at 714 ps. Latency is ignored there and the
bound is the required time, so at 666 ps every crossing would lose exactly
48 ps and the worst would be +125.0 ps. The scan_out bound would take its
worst path from +102.7 to +54.7 ps, and core_rst_n would keep over 500 ps.

The port budgets are the specification's, in picoseconds, and are the same
in both grades, so the block's share of each port path shrinks by the full
48 ps. The worst port path (``decision_valid``, two cells) keeps +39.6 ps.

Among the other paths, the LMS tap copies into the lane FFE and the
configuration into the LMS feedback stage sit at +19.5 ps, the same margin
as the lanes.

Not checked
-----------

Nothing was routed, so there are no routed or extracted figures, no trim,
no ECO and no sign-off run for this grade. Hold was read only at the tree
stage. There it is +2.5 ps at FF, under the repair's 5 ps hold margin
(+5.0 ps at 1,400 MHz). The new netlist was not checked for equivalence,
and the bench was not run at 666 ps. The logs have no errors. Their warning
counts match the 1,400 MHz build's, stage by stage, but for one fewer in
the tree stage. The crossing bounds, the scan_out and core_rst_n bounds, the
transition comment and the skew schedule still follow the 714 ps period.

Both grades from one commit
---------------------------

The grade's period now stands in ``constraints/grade_1500.sdc``, and every
bound that follows core_clk's period takes it from there (the scan budgets
of half a period and the one-period crossing bounds). ``make gds
GRADE=1500`` built the grade to GDS in its own folder (``build/grade1500``)
on a branch at c4e43da, before the scan chain ends of 98b8c7f, with the
outline held at the 1,400 MHz one. These are the flow's own figures, not
sign-off's:

============  ===============  ====================
stage         setup WNS, SS    hold WNS, FF / SS
============  ===============  ====================
6_cts         +17.6 ps         +5.4 / +11.2 ps
8_route       +36.1 ps         -18.2 / -7.3 ps
9_clock_trim  +0.5 ps          +16.1 / +36.2 ps
10_eco        +0.5 ps          +16.1 / +36.2 ps
============  ===============  ====================

The ECO layout has 107,728 cells (15,381 um2), 8.1% SLVT, no router marker,
and every group within 5.2 ps of its offset; the clock-slew check read
75.8 ps at most on the hand-off SPEF, and the hand-off SDC check passed.
The pins along the outer edges are placed from the grade's own netlist, so
347 of 546 stand elsewhere than in the 1,400 MHz grade, which the grade
must not do. Sign-off has not run on this grade.

The 1,400 MHz grade at the same commit as the two-grade build (rebased on
98b8c7f) gave a final DEF with run final9's checksum (71acb9b1...), and the
same synthesized netlist and floorplan.
