Greipaldin-EQ speed grades
==========================

The block comes in two speed grades that differ only in the core_clk
period. The 1,400 MHz grade runs core_clk at 714 ps. The 1,500 MHz grade
serves an analyzer link of 60 GBd whose clock generator divides by 40, and
runs core_clk at 666 ps (1.5 GHz rounded down to the picosecond). With 16 symbols a
cycle the block then equalizes 22.4 or 24.0 GBd. Function, RTL, macros,
outline, pins, ports, the other clocks and the port budgets are the same
in both, and so is the testbench, which runs at each grade's period. Up
to release 1.2 its mutant run left one survivor more at 666 ps (mutant 25),
and release 1.3 adds the check that catches it at both periods (see the
verification plan, Mutants that survive). Release 1.3 also added spare
cells, a VDD strap beside the notch and a change to the clock trunk.
Release 1.4 changes the configuration and status transfers and rebuilds
both grades. Its tree stage adds a second trunk delay cell where the
earliest register would lie less than 10 ps above the 320 ps bottom of the
insertion window, and from 1.4 on the 1,400 MHz grade also reads its
outline and pins from the frozen files, so every grade keeps the pins of
releases 1.2 and 1.3. Release 1.5 changes the configuration transfer
alone, so that configuration never waits behind a command, and rebuilds
both grades on release 1.4's outline and pins. The tables and figures on
this page are release 1.5's, from runs final26 (1,400 MHz) and final27
(1,500 MHz) as each table names them. Those runs built release 1.5's
layouts again from an empty build folder on commit 0a395ec, whose flow
inputs are release 1.5's, and signed them off: their cell counts and
sign-off figures are those of release 1.5's signing runs final20 and
final21 (sign-off's record check, 16 of 16 in each), which the
integration notes and runs/signoff_final20.rst give.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - 1,400 MHz
     - 1,500 MHz
   * - core_clk period, uncertainty
     - 714 ps, 20 ps setup, 8 ps hold
     - 666 ps, 20 ps setup, 8 ps hold
   * - make
     - ``make signoff`` (``GRADE=1400`` is the default)
     - ``make signoff GRADE=1500``
   * - build folder
     - ``build/``
     - ``build/grade1500/``
   * - sign-off configuration
     - ``signoff/greipaldin_eq.toml``
     - ``signoff/greipaldin_eq_1500.toml``
   * - hand-off views
     - ``greipaldin_eq.*``
     - ``greipaldin_eq_1500.*``, the cell still ``greipaldin_eq``
   * - assumed macro power for the drop check
     - 3.00 mW a 256x64 SRAM, 2.50 mW a register file
     - 3.22 mW and 2.68 mW
   * - release
     - 1.0, 1.1, 1.2, 1.3, 1.4, 1.5
     - 1.2, 1.3, 1.4, 1.5

How a grade is built
--------------------

The period stands in one place, ``constraints/grade_1400.sdc`` or
``constraints/grade_1500.sdc``, and ``constraints/func.sdc`` reads the file
of the grade that the ``GRADE`` variable names. Every bound that follows the
period takes it from there: the scan output bound, the core reset bound and
the crossings' one-period bounds. Each grade is synthesized from the same
RTL at its own period, so the netlists differ (the 1,500 MHz grade has
2.2% more cells after synthesis and 1.8% more on the final layout, runs
final27 and final26).

Both grades keep the outline and pins of releases 1.2 and 1.3. The outline
is frozen in ``flow/settings.tcl``, and every signal pin's box is read from
``flow/pins_1400.tcl``, which ``make pins_1400`` wrote from the 1,400 MHz
floorplan of release 1.2 with ``scripts/pin_places.py``. ``make
check_pins`` compares a grade's floorplan with that file, and the landing
checks run it on the 1,400 MHz floorplan, so the file cannot drift from the
released pins. The rest of the flow, its settings and the skew schedule are shared.

Period budget by path class
---------------------------

Each endpoint of the block falls in one class by its worst setup path, and
the table gives that worst path's budget at SS in the 1,500 MHz grade, with
the 1,400 MHz grade's worst slack in the same class beside it. Clock skew
is the launch latency less the capture latency and the reconvergence
credit, so a negative figure gives time to the path. A port path has the
neighbour's budget, 360 ps, in place of a setup time. ``make path-classes``
writes the table from a grade's final layout with the flow's own
extraction, here on the layouts of runs final27 (1,500 MHz) and final26
(1,400 MHz). Sign-off's extraction read the whole block's worst slack
6.1 ps better in the 1,500 MHz grade (15.6 against 9.5 ps) and 9.1 ps
better in the 1,400 MHz grade (27.6 against 18.5 ps).

.. list-table:: Worst setup path of each class at SS, ps
   :header-rows: 1
   :widths: 25 10 9 9 9 11 9 9 9

   * - class
     - endpoints
     - clock skew
     - setup or budget
     - data path
     - stages
     - slack, 1,500
     - slack, 1,400
     - lost
   * - lanes
     - 8,402
     - 7.5
     - 30.3
     - 598.7
     - 16
     - 9.5
     - 19.2
     - 9.7
   * - sample-buffer read into the lanes
     - 937
     - 34.3
     - 32.0
     - 564.2
     - 15
     - 15.5
     - 26.0
     - 10.5
   * - histogram read and forwarding
     - 4,202
     - 2.7
     - 41.0
     - 560.4
     - 14
     - 41.8
     - 89.1
     - 47.3
   * - decision carry and resolver
     - 927
     - 37.2
     - 31.3
     - 560.4
     - 13
     - 17.0
     - 18.5
     - 1.5
   * - other core_clk paths
     - 20,352
     - 35.9
     - 30.9
     - 569.5
     - 9
     - 9.7
     - 25.1
     - 15.4
   * - crossings' one-period bounds
     - 621
     -
     - 33.3
     - 491.7
     - 9
     - 141.0
     - 201.1
     - 60.1
   * - ports
     - 803
     - 37.9
     - 360.0
     - 238.2
     - 3
     - 9.8
     - 69.0
     - 59.2
   * - SRAM read, sample buffer
     - 128
     - -21.5
     - 36.5
     - 471.7
     - 4
     - 159.3
     - 185.4
     - 26.1
   * - register-file read, histogram
     - 256
     - -33.7
     - 26.0
     - 446.0
     - 4
     - 207.6
     - 241.3
     - 33.7

Every core_clk path also carries the 20 ps setup uncertainty. The worst
port path of both grades is a ``decision_data`` output register into its
pin (bit 0 at 1,500 MHz, bit 26 at 1,400 MHz). The budgets are absolute
and do not scale with the period, so the block's share of each core_clk
port path is 48 ps shorter at 1,500 MHz, and the ports lose 59.2 ps: the
48 ps, 6.6 ps more clock skew and 4.6 ps more data path.

The other core_clk classes lose between 1.5 and 47.3 ps, not 48 each,
because each grade is synthesized and repaired for its own period, so the
two grades' worst paths in a class are different paths. At 1,500 MHz the
tightest are the lanes' FFE sums (a lane's CTLE output into its FFE high
sum, 16 stages), the other core_clk paths (an LMS threshold stage into a
lane's slicer map) and the decision outputs, all within 0.3 ps of one
another. At 1,400 MHz the decision carry is the tightest, a resolved
decision fed back into a lane's slicer input, then the lanes. The two
macro reads keep over 159 ps in both grades, so the buffer and histogram
groups' -60 ps offsets are not what limits either grade. The crossings'
bound is one core_clk period and ignores the clock latency. Their worst
path at 1,500 MHz runs from core_clk to host_clk (the readout FIFO's
storage into the readout stream's beat count) and at 1,400 MHz from
cfg_clk to core_clk (the configuration holding register into the core's
command valid), so the class loses the 48 ps of its bound and 12.1 ps
between two different paths.

Skew schedule
-------------

The offsets stay at -60 ps for the buffer and histogram groups and +40 ps
for the decision carry in both grades. The offsets give time to the macro
reads, and those reads are not what limits either grade: the sample
buffer's read keeps 159.3 ps and the histogram register files' read
207.6 ps at 1,500 MHz (run final27's layout, flow's figures). Moving the
two macro groups further would take the time from the paths into the
macros and from their hold, and buy nothing that a path needs. The
decision carry's worst path is the resolved decision fed back into a
lane's slicer input, which the +40 ps offset does not limit.

Measured with sign-off's parasitics, without derates (``make
clock-insertion`` and the project's clock check), the groups sit as
planned:

==============  ========  =====================  ================  ======================  ================
group           planned   run final27, SS        run final27, FF   run final26, SS         run final26, FF
==============  ========  =====================  ================  ======================  ================
buffer          -60 ps    -57.6 ps (+7.4 worst)  -22.1 ps          -54.5 ps (+10.4 worst)  -19.2 ps
histogram       -60 ps    -59.5 ps (+5.9 worst)  -28.8 ps          -58.3 ps (+5.8 worst)   -24.4 ps
decision carry  +40 ps    +42.5 ps (+2.6 worst)  +26.1 ps          +41.1 ps (+1.2 worst)   +23.3 ps
==============  ========  =====================  ================  ======================  ================

The worst figure is the sink furthest from its planned arrival, against
the specification's 15 ps at SS. The clock trim aims at a window of 5 ps
either side of each sink's schedule, on the flow's own extraction (skew
schedule, How the groups are built). In run final26 it ended after two
rounds at the leaves with every sink inside it. In run final27 it ran six
rounds at the leaves and six a level above them and left 8 sinks or gate
registers of the buffer and histogram groups outside, the worst 6.3 ps
(buffer) and 6.7 ps (histogram) off their schedule by the flow's
extraction. By the trim's log, the histogram group's sinks spread over
11.6 ps (-66.7 to -55.1 ps), more than the window's 10 ps, so no delay at
the group's root puts them all inside. In each of the last four rounds the
step above the leaves took the same leaf buffer, above one sink of the
buffer group, and left that sink at -6.3 ps. Which histogram sinks lie at
the ends of the spread, and why that buffer's sink did not move, was not
traced.

Power and drop
--------------

At the workload the block draws 280.3 mW at 1.5 GHz (TT, run final27),
against 264.3 mW at 1.4 GHz (run final26). The macros take 225.2 mW of it
(211.6 mW at 1.4 GHz), and the rest follows the clock too, so the power
grows by 6.1%, a little under the ratio of the clocks (1.07). Sign-off
reads 4.27 mW of leakage at 1.5 GHz and 4.37 mW at 1.4 GHz, almost all of
it in the macros, whose Liberty views give 4.12 mW. ``make leakage`` sums
each cell's mean leakage from the TT libraries and swaps the SLVT cells to
their LVT and RVT twins in memory:

=====================================  ======================  ======================
on the final layout                    run final27 (1,500)     run final26 (1,400)
=====================================  ======================  ======================
SLVT cells                             8,035 (7.4%)            16,898 (15.8%)
leakage of the standard cells          189.9 uW                330.7 uW
what the SLVT cells add over LVT       117.0 uW                255.8 uW
what the SLVT cells add over RVT       128.5 uW                280.9 uW
=====================================  ======================  ======================

The 1,400 MHz grade has twice the SLVT share of the 1,500 MHz grade
although its period is longer, and its standard cells leak 141 uW more.
The share comes from the timing repair at global route, as the flow's
stage logs of the two runs show. In run final26 the repair's first step
sized all cells together, for slack and area, and kept the result: it
resized 18,608 cells, 14,149 of them to another threshold, and took the
share from 6.8 to 15.8% while the repair's own worst slack figure went from
-15.3 to +21.4 ps. In run final27 the same step was taken back, the
repair changed 1,119 cells, 707 of them by threshold, and the share went
from 7.9 to 7.4%. A repair that changes only the cells of failing paths
was not tried, since it means a new layout of the released grade. Both
shares stay far under the 32% limit, and the standard cells' leakage is
under 8% of the block's.

The specification scales the macro power that the drop check assumes with
the clock, to 3.22 mW a 256x64 SRAM and 2.68 mW a register file. The grid
is the same as in the 1,400 MHz grade, and the drop at the assumed bumps
stays under 2% per rail:

=====  ==========================================  ======================================
rail   run final27 (1,500 MHz)                     run final26 (1,400 MHz)
=====  ==========================================  ======================================
VDD    1.66% (11.6 mV) at (270.5, 56.4) um, a      1.28% (8.96 mV) at (51.5, 88.8) um
       clock leaf buffer of the buffer group
VSS    1.59% (11.2 mV) at (5.3, 28.6) um, a        1.51% (10.6 mV) at (5.3, 28.6) um
       histogram 0 register file
=====  ==========================================  ======================================

The VDD strap at the notch's west edge (floorplan, power grid) feeds the
row ends there, where release 1.2's worst VDD point of the 1,500 MHz grade
lay.

Integration
-----------

A chip takes the 1,500 MHz grade exactly as the 1,400 MHz one. The
abstract and the overlap-layer script of run final27 are byte for byte
those of run final26 (outline, pins, obstructions and supply straps,
compared with ``cmp``). Only the netlist, parasitics, timing views and
constraints differ. The port budgets are the specification's absolute
figures and do not scale with the period, because the neighbours keep
their delays, so the block's share of each core_clk port path is 48 ps
shorter at 1,500 MHz. The scan output and core reset bounds are one
core_clk period, 666 ps.

The clocks are those of the 1,400 MHz grade but for core_clk:

==========  =========  ========  ===============  =====================================
clock       frequency  period    uncertainty,     pin
                                 setup / hold
==========  =========  ========  ===============  =====================================
core_clk    1.5 GHz    666 ps    20 / 8 ps        notch's south edge, x = 178.812, M5
==========  =========  ========  ===============  =====================================

.. list-table:: Insertion delay in run final27, minimum / mean / maximum
   :header-rows: 1
   :widths: 16 10 37 37

   * - domain
     - sinks
     - SS
     - FF
   * - core_clk
     - 15,324
     - 321.8 / 334.6 / 346.3 ps
     - 188.0 / 198.2 / 216.8 ps
   * - host_clk
     - 832
     - 329.7 / 332.6 / 334.7 ps
     - 182.1 / 187.6 / 190.0 ps
   * - cfg_clk
     - 550
     - 333.8 / 335.3 / 337.4 ps
     - 186.2 / 187.6 / 190.4 ps

A chip that uses the 1,500 MHz grade balances its core_clk taps to a mean
of 334.6 ps at SS and 198.2 ps at FF, 8.1 and 2.4 ps below the 1,400 MHz
grade's (342.7 and 200.6 ps in run final26). The spread of the unscheduled
sinks is 24.5 ps at SS (limit 60 ps), and the earliest lies 1.8 ps above
the 320 ps bottom of the insertion window. In run final27 sign-off's slack
check met every path in both modes and at the three corners with the port
budgets of the integration notes: +15.6 ps of setup slack at SS and
+11.0 ps of hold slack at FF, both in the functional mode.
