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
this page are release 1.2's, from runs final10 (1,500 MHz) and final11
(1,400 MHz) as each table names them, and were not measured again for later
releases. The current release is 1.5, whose figures are those of runs
final20 (1,400 MHz) and final21 (1,500 MHz), which the integration notes
and runs/signoff_final20.rst give.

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
RTL at its own period, so the netlists differ (the 1,500 MHz grade has about
1.5% more cells).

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
credit, so a negative figure gives time to the path. ``make path-classes``
writes the table from a grade's final layout with the flow's own
extraction, here for runs final10 (1,500 MHz) and final11 (1,400 MHz).
Sign-off's extraction read the whole block's worst slack about 10 ps
better in the 1,500 MHz grade and 6 ps better in the 1,400 MHz grade.

.. list-table:: Worst setup path of each class at SS, ps
   :header-rows: 1
   :widths: 25 10 9 9 9 11 9 9 9

   * - class
     - endpoints
     - clock skew
     - setup
     - data path
     - stages
     - slack, 1,500
     - slack, 1,400
     - lost
   * - lane FFE and slicer
     - 8,291
     - 7.2
     - 28.8
     - 603.7
     - 12
     - 6.3
     - 12.4
     - 6.1
   * - sample-buffer read into the lanes
     - 927
     - 40.6
     - 30.1
     - 570.3
     - 14
     - 5.0
     - 19.3
     - 14.3
   * - histogram read and forwarding
     - 4,181
     - 6.7
     - 36.6
     - 580.8
     - 12
     - 21.8
     - 46.0
     - 24.2
   * - decision carry and resolver
     - 930
     - 30.5
     - 20.6
     - 574.6
     - 15
     - 20.3
     - 22.1
     - 1.8
   * - other core_clk paths
     - 20,651
     - 33.5
     - 37.5
     - 565.3
     - 9
     - 9.7
     - 16.6
     - 6.9
   * - crossings' one-period bounds
     - 457
     -
     - 36.9
     - 435.8
     - 8
     - 193.3
     - 243.1
     - 49.8
   * - ports
     - 803
     - 44.2
     - 19.9
     - 344.2
     - 9
     - 11.7
     - 19.8
     - 8.1
   * - SRAM read, sample buffer
     - 128
     - -19.7
     - 40.9
     - 451.3
     - 4
     - 173.6
     - 191.4
     - 17.8
   * - register-file read, histogram
     - 256
     - -47.2
     - 36.1
     - 460.9
     - 5
     - 196.1
     - 255.0
     - 58.9

Every core_clk path also carries the 20 ps setup uncertainty, and a port
path the neighbour's budget. The worst port path of the 1,500 MHz grade is
a host_clk input (``readout_tready`` with its 550 ps budget in a 1 ns
period), whose placement differs from the 1,400 MHz layout, where the
worst port path is a decision output. The core_clk port paths keep more
than 11.7 ps, although the budgets are absolute and the block's share of
each shrank by the 48 ps.

The 48 ps are spread. The classes lose 2 to 24 ps each, not 48, because
synthesis and repair at 666 ps build faster logic (about 1.5% more cells
and 8.0% SLVT against 6.4%). The tightest class is now the sample buffer's
window register into the lanes' CTLE products (14 stages of adder logic
behind a register that drives 14 loads), then the lanes' FFE sums. The two
macro reads keep over 170 ps, so the buffer and histogram groups' -60 ps
offsets are not what limits either grade. The crossings lose 49.8 ps, the
48 ps of their bound and 1.8 ps of placement, since the bound is the
period and ignores the clock latency.

Skew schedule
-------------

The offsets stay at -60 ps for the buffer and histogram groups and +40 ps
for the decision carry in both grades. The offsets give time to the macro
reads, and those reads are not what limits either grade: the sample
buffer's read keeps 173.6 ps and the histogram register files' read
196.1 ps at 1,500 MHz (run final10, flow's figures). Moving the two
macro groups further would take the time from the paths into the macros
and from their hold, and buy nothing that a path needs. The decision carry's worst path is the resolved decision
fed back into a lane's slicer input, which the +40 ps offset does not
limit.

Measured on run final10 with sign-off's parasitics, without derates
(``make clock-insertion``), the groups sit as planned:

==============  ========  =====================  ================  ================
group           planned   run final10, SS        run final10, FF   run final11, SS
==============  ========  =====================  ================  ================
buffer          -60 ps    -55.9 ps (+7.3 worst)  -19.0 ps          -57.3 ps
histogram       -60 ps    -61.1 ps (+5.5 worst)  -24.1 ps          -61.4 ps
decision carry  +40 ps    +41.4 ps (+1.4 worst)  +15.9 ps          +39.5 ps
==============  ========  =====================  ================  ================

The worst figure is the sink furthest from its planned arrival, against
the specification's 15 ps. At 1,500 MHz the clock trim needed a second set
of rounds, which work one level above the leaves: the register files of
histogram 1 hang behind a gate branch whose delay chain was fitted on
placement estimates, and the sample buffer's macros 0 to 3 sit one tree
level deeper than the rest of their group. The run record of final10
gives the details.

Power and drop
--------------

At the workload the block draws 282.2 mW at 1.5 GHz (TT, run final10),
against 264.1 mW at 1.4 GHz (run final11). The macros take 226.1 mW of it
(212.4 mW at 1.4 GHz), and the rest follows the clock too, so the power
grows by about the ratio of the clocks (1.07). Sign-off reads 4.28 mW of
leakage at 1.5 GHz and 4.24 mW at 1.4 GHz, almost all of it in the
macros. ``make leakage`` sums each cell's mean leakage
from the TT libraries and swaps the SLVT cells to their LVT twins in
memory: the 8,704 SLVT cells of run final10 (8.0%) add 130 uW over LVT and
143 uW over RVT, and the 6,843 of run final11 (6.4%) add 91 uW over LVT.

The specification scales the macro power that the drop check assumes with
the clock, to 3.22 mW a 256x64 SRAM and 2.68 mW a register file. The grid
is the same as in the 1,400 MHz grade, and the drop at the assumed bumps
stays under 2% per rail:

=====  ======================================  =====================================
rail   run final10 (1,500 MHz)                 run final11 (1,400 MHz)
=====  ======================================  =====================================
VDD    1.94% (13.6 mV) at (176.6, 111.5) um    1.39% (9.76 mV) at (270.5, 56.4) um
VSS    1.61% (11.3 mV) at (5.3, 28.6) um       1.55% (10.9 mV) at (279.1, 56.7) um
=====  ======================================  =====================================

The worst VDD point of the 1,500 MHz grade is a repair buffer just west
of the notch's inner corner, with 0.06 points to spare. It is a local
peak: read in tiles of 10 by 10 um from sign-off's voltage files (runs
final12 and final13, which repeat final10 and final11), the mean drop of
the tiles rose by 7.3%, as the scaled power gives, while the tile at the
east end of the rows that stop at the notch's west edge went from 8.90 to
13.61 mV. The 1,500 MHz repair put a cluster of BUFx5 buffers there,
beside two clock leaf buffers. The next worst tile reads 10.62 mV
(1.52%).

The DEF's straps show why those row ends are weak for VDD alone: above
y = 110.04 um the easternmost VDD strap on M7 that reaches the rows is at
x = 169.08 um, about 8 um short of the rows' ends at the notch, while a VSS
strap runs the full height at x = 177.08 um. A short VDD strap at
x = 175.064 um covers y = 103.21 to 110.04 um only. So the VDD rails of
those rows are fed from one side, about 8 um away, and the buffers at their
ends draw through that stub. No change was tried; a full-height VDD strap
at the notch's west edge, or padding for the buffers there, would be the
first thing to try if the block's power rises.

Integration
-----------

A chip takes the 1,500 MHz grade exactly as the 1,400 MHz one. The
abstract of run final10 is byte for byte that of run final9 (outline, pins,
obstructions and supply straps), read with the same overlap layer. Only
the netlist, parasitics, timing views and constraints differ. The port budgets are the
specification's absolute figures and do not scale with the period, because
the neighbours keep their delays, so the block's share of each core_clk
port path is 48 ps shorter at 1,500 MHz. The scan output and core reset
bounds are one core_clk period, 666 ps.

The clocks are those of the 1,400 MHz grade but for core_clk:

==========  =========  ========  ===============  =====================================
clock       frequency  period    uncertainty,     pin
                                 setup / hold
==========  =========  ========  ===============  =====================================
core_clk    1.5 GHz    666 ps    20 / 8 ps        notch's south edge, x = 178.812, M5
==========  =========  ========  ===============  =====================================

.. list-table:: Insertion delay in run final10, minimum / mean / maximum
   :header-rows: 1
   :widths: 16 10 37 37

   * - domain
     - sinks
     - SS
     - FF
   * - core_clk
     - 15,323
     - 331.1 / 340.1 / 350.6 ps
     - 187.0 / 199.3 / 221.2 ps
   * - host_clk
     - 832
     - 336.5 / 340.7 / 344.4 ps
     - 188.5 / 191.9 / 195.8 ps
   * - cfg_clk
     - 549
     - 336.3 / 338.6 / 340.6 ps
     - 186.5 / 188.7 / 190.8 ps

A chip that uses the 1,500 MHz grade balances its core_clk taps to a mean
of 340.1 ps at SS and 199.3 ps at FF, 23.2 and 13.7 ps below the
1,400 MHz grade's. The spread around the mean is 19.4 ps at SS (limit
60 ps). In run final10 sign-off's slack check met every path in both modes
and at both corners with the port budgets of the integration notes:
+15.1 ps of setup slack at SS and +14.0 ps of hold slack at FF in the
functional mode.
