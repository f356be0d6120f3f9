Greipaldin-EQ integration notes
===============================

Greipaldin-EQ is one flat, L-shaped hard block, ``greipaldin_eq``, and the
analyzer ASIC carries four copies of it, one per acquisition channel. Each
copy takes stored records from its acquisition memory controller at 16
samples per cycle of core_clk, sends 16 PAM4 decisions a cycle to the
pattern checker, and gives the host the equalized slicer inputs and the
histograms over AXI4-Stream. The die is 297.00 x 185.76 um (the outline
fixed at RTL freeze), and the acquisition memory controller sits in the
notch of 118.80 x 83.70 um at its northeast corner. Release 1.5 changes
the configuration transfer only, and its layouts were rebuilt on release
1.4's outline, pins, macros and groups. Its 1,400 MHz layout (run final20)
has 106,955 cells, 1,368 of them spare and tie cells for metal-only
fixes, and 32 SRAM macros. The figures below are run final20's where they
name it. The pin places are those of run final9 (release 1.1) unchanged,
and the port budgets, clocks and resets are the same in every release.
The scan chains are as long as in release 1.4, but every clock's insertion
moved, so a chip must move its taps (Insertion delay below). The open
items are listed at the end.

These notes give the 1,400 MHz grade's figures. The 1,500 MHz grade has the
same outline, abstract, pins and supply straps, and its own timing views
and clock figures. Its release 1.5 insertion (run final21) is given under
Insertion delay, and the Greipaldin-EQ speed grades page describes the
grade.

Ports
-----

The formats, the register map and the handshakes are given in the
Greipaldin-EQ interface specification. Every input is registered at its pin
and every output comes from a flip-flop, except ``readout_tready``, which
enables the readout's output register stage in the same cycle, the resets,
which enter through reset synchronizers, and ``scan_enable``.

.. list-table::
   :header-rows: 1
   :widths: 18 44 12 26

   * - interface
     - ports
     - clock
     - side
   * - sample input
     - ``sample_data[127:0]``, ``sample_valid``, ``sample_ready``
     - core_clk
     - notch's inner edges
   * - decision stream
     - ``decision_data[31:0]``, ``decision_valid``
     - core_clk
     - east, below the notch
   * - readout
     - ``readout_tdata[255:0]``, ``readout_tvalid``, ``readout_tlast``,
       ``readout_tuser[1:0]``, ``readout_tready``
     - host_clk
     - west, upper part
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - cfg_clk
     - west, lower part
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     -
     - notch's inner corner
   * - other clocks and resets
     - ``host_clk``, ``host_rst_n``, ``cfg_clk``, ``cfg_rst_n``
     -
     - west
   * - scan
     - ``scan_enable``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - scan_clk
     - south
   * - supply
     - ``VDD``, ``VSS``
     -
     - M9 over the block

Pin placement
~~~~~~~~~~~~~

The table below is written by ``scripts/pin_table.py`` from the final DEF of
a run. The table below is that of run final20. From release 1.4 on every
grade reads its pins from the pin file frozen with releases 1.2 and 1.3, so
they are those of runs final9, final11, final14 and final19, and a chip
that holds the views of release 1.3 or 1.4 keeps its pins. Release 1.1
moved the pins of the outer edges, since the pin placer follows the
macros, so the table differs from release 1.0's.

.. include:: pins.rst

Port timing
-----------

The budgets are the neighbour's share of the cycle, at SS with 5% OCV, and
they count from the mean clock arrival at the block's registers, not from
the clock pin. An input must reach its pin within the maximum after that
mean edge and must not change before the minimum. An output leaves the
block no later than the period less its maximum and does not change before
the minimum after the mean edge. The neighbours are assumed to drive every
input with a BUFx2 and to load every output with 5 fF.

==================  =========  ===================  ===================
port                clock      input, max / min     output, max / min
==================  =========  ===================  ===================
sample input        core_clk   290 ps / 0
``sample_ready``    core_clk                        290 ps / 0
decision stream     core_clk                        360 ps / 0
readout outputs     host_clk                        500 ps / 0
``readout_tready``  host_clk   550 ps / 0
register port       cfg_clk    5 ns / 0             5 ns / 0
==================  =========  ===================  ===================

In the functional mode ``scan_enable`` is held low. ``scan_in`` is bounded
as an asynchronous input to 4 ns and ``scan_out`` to 714 ps, and neither
has a hold check. Each reset is bounded to one period of its own clock
(714 ps, 1 ns and 10 ns) and has no hold check, because its release is
synchronized inside.

In shift mode every port has the same budget of a quarter of the scan
clock's period. Inputs, functional ones included, get 1 ns / 0 and outputs
1 ns / 0.5 ns, counted from the mean scan_clk arrival. The functional
inputs may toggle freely while shifting, and the functional outputs toggle
too, so the neighbours must ignore them. The resets stay asynchronous,
bounded to 4 ns.

In run final20 sign-off's slack check met every path in both modes and at
every corner: +27.6 ps of setup slack at SS and +10.0 ps of hold slack at
FF in the functional mode, with the port budgets above. The 1,500 MHz grade
(run final21) has +15.6 ps and +11.0 ps.

Clocks
------

==========  =========  ========  ===============  ===================================  ==========
clock       frequency  period    uncertainty,     pin (run final9)                     mode
                                 setup / hold
==========  =========  ========  ===============  ===================================  ==========
core_clk    1.4 GHz    714 ps    20 / 8 ps        notch's south edge, x = 178.812, M5  functional
host_clk    1.0 GHz    1.0 ns    30 / 8 ps        west, y = 119.340, M4                functional
cfg_clk     100 MHz    10 ns     300 / 8 ps       west, y = 24.588, M4                 functional
scan_clk    250 MHz    4 ns      120 / 8 ps       all three clock pins                 shift
==========  =========  ========  ===============  ===================================  ==========

core_clk is synchronous with the acquisition memory controller and the
pattern checker. host_clk and cfg_clk are asynchronous to it and to each
other, and cross only inside the block.

Timing is signed off at these frequencies, so no clock may run faster. Each
may run slower, at any phase to the others, as long as the core_clk
frequency stays between one and two times the host_clk frequency and at
least six times the cfg_clk frequency, and cfg_clk stays at 10 MHz or more.
The lower limit on host_clk comes from the readout. A record's packet is
256 beats, one per host_clk cycle with ``readout_tready`` high, and it must
leave within the 512 core_clk cycles of its record for the block to take
one record every 512 cycles. With a slower host_clk the records follow the
readout at one per 256 host_clk cycles, unless RECORD_READOUT is clear. The
other limits hold the reset windows that the interface specification gives
in cycles, the 2 us age of the status snapshot, and the seven cfg_clk
cycles after which a register write reaches the next record. At the nominal
core_clk, host_clk may thus run down to 700 MHz (751 MHz in the 1,500 MHz
grade), and the three clocks may each run up to 20% slow in any mix.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is the arrival at the register clock pins after the
clock pin, without OCV derates. host_clk and cfg_clk have delay chains at
their roots that bring their registers' mean to the core_clk mean, so the
three domains have about the same insertion. The figures for core_clk are those of
the unscheduled sinks, which are every core_clk register except the
scheduled groups below.

.. list-table:: Insertion delay in run final20, minimum / mean / maximum
   :header-rows: 1
   :widths: 16 10 37 37

   * - domain
     - sinks
     - SS
     - FF
   * - core_clk
     - 15,324
     - 324.1 / 342.7 / 354.7 ps
     - 192.2 / 200.6 / 212.6 ps
   * - host_clk
     - 832
     - 337.0 / 342.9 / 348.8 ps
     - 189.8 / 194.2 / 199.6 ps
   * - cfg_clk
     - 550
     - 336.4 / 339.5 / 341.9 ps
     - 187.2 / 191.1 / 193.8 ps

``make clock-insertion`` reads these from the final layout with sign-off's
extracted parasitics of each corner, without derates. The SS figures agree
with the project's clock check of the same run.

The core_clk neighbours must balance against the mean. The chip's clock tree
should treat each copy's core_clk pin as a sink with an insertion of the
measured mean, 342.7 ps at SS and 200.6 ps at FF in run final20, so that the
neighbours' registers see their edge when the block's registers see theirs
on average. The specification holds that mean between 320 and 380 ps at SS,
and the lower limit is there for the neighbours' hold. The spread around
the mean (30.6 ps at SS in run final20, limit 60 ps) is the block's own, and
its port budgets already cover it. The host fabric and the register
requester balance against the host_clk and cfg_clk means in the same way.

Release 1.1 builds every clock tree to an 80 ps transition limit (10 to
90%) in both modes, and its trees are denser than release 1.0's. The
core_clk mean moved from 341.2 to 363.3 ps at SS and from 200.0 to
213.0 ps at FF, so a chip balanced to release 1.0 must move its core_clk
taps by those amounts. Release 1.3 builds the 1,400 MHz tree without the
trunk's delay cell where the tree builder makes it late by itself, and the
mean moved from 363.3 to 338.9 ps at SS and from 213.0 to 199.1 ps at FF:
a chip balanced to release 1.1 or 1.2 must move its taps again.

Release 1.4 rebuilds both trees for the new netlist, and the tree stage now
adds a second trunk delay cell where the earliest register would lie less
than 10 ps above the window's 320 ps bottom. The 1,500 MHz tree takes it
and the 1,400 MHz tree does not. Every mean at SS is later than in
release 1.3, so a chip balanced to release 1.3 must move its taps later by
these amounts:

==========  ==========  =============================  =============================
grade       domain      SS, release 1.3 to 1.4         FF, release 1.3 to 1.4
==========  ==========  =============================  =============================
1,400 MHz   core_clk    338.9 to 345.1 ps, +6.2 ps     199.1 to 202.1 ps, +3.0 ps
1,400 MHz   host_clk    337.5 to 349.8 ps, +12.3 ps    194.0 to 198.7 ps, +4.7 ps
1,400 MHz   cfg_clk     344.2 to 347.2 ps, +3.0 ps     194.7 to 196.6 ps, +1.9 ps
1,500 MHz   core_clk    338.5 to 343.4 ps, +4.9 ps     201.7 ps in release 1.4
1,500 MHz   host_clk    333.7 to 345.3 ps, +11.6 ps    195.8 ps in release 1.4
1,500 MHz   cfg_clk     337.4 to 339.1 ps, +1.7 ps     190.8 ps in release 1.4
==========  ==========  =============================  =============================

Release 1.3's figures are those of runs final14 and final15, and release
1.4's those of runs final19 and final18. Release 1.3's FF means of the
1,500 MHz grade were not recorded, so that column gives release 1.4's
figures only.

Release 1.5 changes the configuration transfer only, and the flow rebuilt
both layouts from the new netlist with the same settings. This time the
tree stage put the second trunk delay cell into the 1,400 MHz tree, whose
earliest register it estimated at 342.1 ps, and kept one cell in the
1,500 MHz tree (333.5 to 343.4 ps), the reverse of release 1.4. Every mean
is earlier than in release 1.4, at SS and at FF, so a chip balanced to
release 1.4 must move its taps earlier by these amounts:

==========  ==========  =============================  =============================
grade       domain      SS, release 1.4 to 1.5         FF, release 1.4 to 1.5
==========  ==========  =============================  =============================
1,400 MHz   core_clk    345.1 to 342.7 ps, -2.4 ps     202.1 to 200.6 ps, -1.5 ps
1,400 MHz   host_clk    349.8 to 342.9 ps, -6.9 ps     198.7 to 194.2 ps, -4.5 ps
1,400 MHz   cfg_clk     347.2 to 339.5 ps, -7.7 ps     196.6 to 191.1 ps, -5.5 ps
1,500 MHz   core_clk    343.4 to 334.6 ps, -8.8 ps     201.7 to 198.2 ps, -3.5 ps
1,500 MHz   host_clk    345.3 to 332.6 ps, -12.7 ps    195.8 to 187.6 ps, -8.2 ps
1,500 MHz   cfg_clk     339.1 to 335.3 ps, -3.8 ps     190.8 to 187.6 ps, -3.2 ps
==========  ==========  =============================  =============================

Release 1.4's figures are those of runs final19 and final18, and release
1.5's those of runs final20 and final21. The 1,500 MHz grade's core_clk
sinks span 321.8 to 346.3 ps at SS in run final21, with a spread of
24.5 ps. Note that the earliest sinks now lie close to the 320 ps limit,
4.1 ps above it in run final20 and 1.8 ps in run final21. Sign-off's
parasitics read them 18.0 and 11.7 ps earlier than the tree stage's
estimates.

Skew schedule
~~~~~~~~~~~~~

Three groups of core_clk sinks are clocked at planned offsets from the
unscheduled mean, as the Greipaldin-EQ skew schedule explains. The offsets
are set at SS and shrink with the cell delays at FF.

==============  ========================================  ========  ================  ================
group           sinks                                     planned   run final20, SS   run final20, FF
==============  ========================================  ========  ================  ================
buffer          clock pins of the 16 ``fakeram_256x64``   -60 ps    -54.5 ps          -19.2 ps
                macros
histogram       both clock pins of the 16                 -60 ps    -58.3 ps          -24.4 ps
                ``fakeregfile_128x64`` macros
decision carry  the eight carry register copies in the    +40 ps    +41.1 ps          +23.3 ps
                decision resolver
==============  ========================================  ========  ================  ================

A neighbour sees nothing of the schedule. No scheduled sink launches or
captures a port, every port register is an unscheduled sink, and the port
budgets count from the unscheduled mean. The groups only move time between
stages inside the block.

Resets
------

``core_rst_n``, ``host_rst_n`` and ``cfg_rst_n`` are active low, asserted
asynchronously and released inside the block on their own clock. The
domain's clock must run during its reset. The core's recovery also needs
cfg_clk running, because it waits for the configuration transfer, and a cfg
reset needs core_clk running, because the core side of both transfers must
follow it.

============  =========  ===================  ==============================================
reset         clock      minimum length       after the release
============  =========  ===================  ==============================================
core_rst_n    core_clk   4 cycles (2.86 ns)   ``sample_ready`` stays low until the core
                                              holds the register file's configuration
host_rst_n    host_clk   4 cycles (4 ns)      the next packet starts with its first beat
cfg_rst_n     cfg_clk    4 cycles (40 ns)     registers at their reset values, and the
                                              core receives the default configuration
============  =========  ===================  ==============================================

A core reset that ends before the third cfg_clk edge after cfg_rst_n falls
may recover with the configuration written before the cfg reset, until
the defaults arrive (interface specification, Resets, core_rst_n).

At power-up the three resets must be asserted together and each held for
at least 4 cycles of cfg_clk (40 ns). A port may still move a transfer on
the first 3 rising edges of its clock after its reset falls, and a transfer
that moves there is lost. Every domain must be reset after scan shift.

After a core reset the acquisition memory controller must abandon the
record it was sending and start again at beat 0 of a record, because the
sample input carries no record marker. It can simply wait for
``sample_ready``.

A packet that a core reset cuts on the readout is completed with filler
beats (``readout_tuser`` 3). A host reset drops the packet being read out
and any packet in the FIFO, and counts them in DROPPED_COUNT. These are the
oldest packets not yet delivered. Every later packet, one that becomes ready
while ``host_rst_n`` is low included, waits and is sent whole.

A core reset clears DROPPED_COUNT only when the host side is in reset at
the same time, as at power-up. Because both resets reach the core through
synchronizers, a host reset that starts less than 17 core_clk cycles
(12.1 ns) after ``core_rst_n`` is released may clear the count or leave it,
and a host reset that ends less than 25 core_clk cycles (17.9 ns) before
``core_rst_n`` falls may also clear it. So a host reset that must keep the
count starts at least 17 core_clk cycles after a core reset ends and ends
at least 25 before the next one starts, and COUNTER_CLEAR clears it at any
time.

Test mode
---------

The block has one test mode, scan shift. ``scan_enable`` high selects the
scan input of every flip-flop and opens every clock gate, and it must be
low in functional use. The tester drives all three clock pins with the
250 MHz scan clock. No chain crosses between the domains of the three
clock pins, and the shift constraints cut the functional paths between
them, but skew between the pins counts against the 1 ns port budgets of
the chains behind each pin. Capture is not constrained as a
mode of its own.

The 16 chains run from ``scan_in[k]`` to ``scan_out[k]`` and each stays in
one clock domain. They are stitched by location after placement, so their
order and their last flip-flops change with the layout. Each flip-flop
feeds the next from its inverting output, and the scan-inserted netlist of
the hand-off gives the order and the polarity.

===========  ========  ===================
chain ``k``  clock     flip-flops (run final20)
===========  ========  ===================
0            cfg_clk   546
1 to 13      core_clk  1,095 each
14           core_clk  1,093
15           host_clk  828
===========  ========  ===================

That is 16,702 scan flip-flops in run final20, as in run final19, so a
test program written for release 1.4 keeps its chain lengths (release 1.4
had added one flip-flop to chain 0 and one to chain 14 against the 16,700
of runs final9 and final14). A load takes 1,095 shift cycles (4.38 us at
250 MHz). The 228 spare registers are in no chain.

Power
-----

The block has one supply pair, VDD and VSS. Its pins are the M9 straps of
its grid, 1.92 um wide, 37 per net in runs final9, final14, final19 and
final20, with one strap of each net every 8 um and the two nets 4 um
apart. Signals are routed on M2 to M7, and nothing of the block's grid lies
in the notch.

The grid was designed and checked for feed points at an assumed bump array,
and the chip's grid must supply at least that at the block's M9:

* One bump per rail about every 40 um (37.12 x 37.15 um on this die),
  spread evenly over the block, with the VSS array shifted by half a pitch
  in x and y.
* A 16 um pad on M9 at each bump, which feeds every strap of its net that
  runs under it.
* 34 of the 40 VDD sites and 32 of the 40 VSS sites land on the block's
  straps, and the others fall on the notch.

``scripts/power_sources.py`` writes these feed points from the grid into
``signoff/power_sources.toml``, which sign-off's drop check uses, and the
file matches the grid of runs final20 and final21 (release 1.3 added M7
straps only, which the file does not name, and releases 1.4 and 1.5 left
the grid as it was). The block's static drop target is 2% per rail
(14 mV at 0.7 V) from these feed points down to the cells at the workload's
power. That is the block's own
share, and the drop in the chip's grid and package above the feed points
adds to it.

==============================  ======================================  =======
figure                          measured                                run
==============================  ======================================  =======
power at the workload, TT       264.3 mW, 211.6 mW of it in the macros  final20
static drop at the bumps, VDD   1.28% (8.96 mV) at (51.5, 88.8) um      final20
static drop at the bumps, VSS   1.51% (10.6 mV) at (5.3, 28.6) um       final20
==============================  ======================================  =======

The worst VSS point is a register file's supply at the southwest corner,
and the drop maps of the run are runs/drop_VDD.png and runs/drop_VSS.png.
Four copies draw about 1.06 W at the workload. The macros' Liberty views are
typical only, so every figure that rests on them, the power among them, is
an estimate.

The notch
---------

The notch is the rectangle from (178.20, 102.06) um to the die's northeast
corner (297.00, 185.76) um in run final20, and it belongs to the acquisition memory
controller. The block puts no rows, cells, wires, vias, supply shapes or
pins there. The floorplan cuts the rows back and blocks every routing layer
from M1 to M9 over the notch, and the grid stage cuts every supply strap
back to its edges (``flow/notch.tcl``). The pins on the inner edges stand
0.1 um inside the L.

The floorplan check holds the floorplan and the placed layout to this: no
rows, instances, signal wires, supply shapes or pin shapes in the notch.
It cannot read routed wires, so the own check ``notch-wires`` reads the
final DEF instead and finds no wire, via, cell origin or pin shape in the
notch in runs final20 and final21.

Spare cells and metal-only fixes
--------------------------------

The block carries 57 clusters of spare cells for fixes after tapeout that
change metal masks only. Each cluster holds four scan registers and
sixteen gates (AO22, AND2, OR2, NAND2, NOR2, INV, AO222, XOR2 and BUFx4
repeaters), with every input tied low through the cluster's TIELO cells and
every output open. The floorplan document's spare cells section gives the
mix, the grid and the reach: every register lies within 36 um of a complete
cluster. The hand-off carries the listing ``greipaldin_eq_spares.csv``
(instance, cell, place, cluster), generated from the final DEF by
``scripts/spare_cells.py``, and ``greipaldin_eq_spare_units.csv`` with the
cluster nearest to each named unit. The script checks that every cluster is
complete and unconnected, and the hand-off fails if it is not.

A fix is planned from the listing as follows:

#. Synthesize the changed RTL and compare it with the released netlist to
   find the logic that differs, and write it as registers and gates of the
   mix.
#. Take the spares from the complete clusters nearest to where each new
   function connects (the units table gives the cluster of each unit), so
   that each new wire stays within the reach.
#. For each spare taken, disconnect the inputs that the fix uses from their
   tie net (``spare_<cluster>_low<n>``) and connect them, and the output,
   to the functional nets. A new register's clock pin goes to the nearest
   leaf net of its domain, which adds one pin to that leaf.
#. Route only the changed nets, from the released routed database, and
   rerun the full sign-off. Every cell, the fill included, keeps its place,
   so only the metal and via masks that the new wires use change.

After a fix the clusters whose cells were taken are no longer complete,
and the spare check reports each of them, so a fixed layout needs its own
list of the spares it used.

Hand-off views
--------------

=====================  ======================================================
view                   contents
=====================  ======================================================
GDS                    the routed block, merged with the cells and macros
LEF                    the abstract with pins, obstructions and supply pins
overlap layer          OpenROAD commands that add the abstract's overlap
                       layer to the kit's technology
Liberty                timing models at SS and FF
netlist                the scan-inserted, routed netlist
SPEF                   parasitics of the routed block
SDC                    constraints for the functional and the shift mode
skew schedule          Greipaldin-EQ skew schedule, with measured offsets
=====================  ======================================================

``make handoff`` builds the views from the final layout, and runs final20
and final21 built those of release 1.5. ``make handoff-checks`` reads them
back: the abstract against the final DEF, each hand-off SDC against the
project's constraints within 1 ps, each timing model against flat timing
within 2 ps (runs/handoff_views.rst), and the spare listing against the
final DEF. The hand-off also lists the spare cells (Spare cells and
metal-only fixes above).

Reading the abstract
~~~~~~~~~~~~~~~~~~~~

The abstract's size is the bounding box, and the L is given as two
rectangles on the overlap layer. The kit's technology LEF has that layer
commented out, and OpenROAD takes no new layer from a LEF file read after
the technology (it ignores the layer and later warns that OVERLAP is
undefined). The hand-off therefore carries ``greipaldin_eq_overlap.tcl``,
which adds the layer to the technology already read. An integrator reads
the kit's technology LEF unchanged, then that file, then the cell and
macro LEFs and the abstract::

    read_lef asap7_tech_1x_201209.lef
    source greipaldin_eq_overlap.tcl
    read_lef greipaldin_eq.lef

Without the overlap file the block reads as a rectangle. Another tool
needs a layer named OVERLAP of type OVERLAP in its technology.

``make handoff-lef-check`` reads the views in this order in a fresh
OpenROAD session, beside the final DEF. It holds the abstract to the DEF
(the L as two overlap shapes, nothing in the notch, every pin as placed)
and checks that every signal pin's centre line lies on a routing track of
its layer, as the DEF's track grids give them: x on a vertical layer (M5)
and y on a horizontal one (M4, M6). The supply straps on M9 are 1.92 um
wide and are not held to the tracks. On release 1.0's views the check
failed on the four pins at the notch's inner corner, which stood off their
tracks. Release 1.1 places them on their tracks, and the check passes on
the views of runs final9, final14, final15, final18, final19, final20 and
final21.

Open items
----------

Runs final20 (1,400 MHz) and final21 (1,500 MHz) of release 1.5 are
signed off (SIGNOFF PASS with 28 checks, our own checks 9 of 9 each), and
their hand-off checks pass 4 of 4 with the negative checks 5 of 5. Release
1.5 sends pending configuration in a transfer of its own ahead of any
command, so configuration never waits behind a command, and a COMMAND
write is carried out once at most when a core reset meets its handshake
(runs/signoff_final20.rst). Release 1.4 repaired the configuration
transfer, where an acknowledged command could wait out of record control's
sight, and the status snapshot, which stopped during a core reset
(runs/signoff_final19.rst).
Release 1.3 had closed the 1,500 MHz drop peak beside the notch, the
1,400 MHz tree's small margin under the insertion limit, and the bench
miss of mutant 25 at 666 ps (runs/signoff_final14.rst). These items stay
open:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - item
     - state
     - run
   * - DRC sample
     - sign-off's deck reads 114 of the die's 570 windows a run, and two
       draws (the default and seed 2) passed on each grade's layout of
       releases 1.2, 1.3 and 1.4, and the default draw on both layouts of
       release 1.5. The pattern that it found in earlier runs came from
       router wires on M1, and these runs have none
     - final20, final21
   * - overlap layer
     - the abstract's L needs a layer of type OVERLAP, which the kit's
       technology LEF has commented out. The hand-off adds it in OpenROAD
       (``greipaldin_eq_overlap.tcl``), and only OpenROAD has read it so;
       another tool needs that layer in its own technology
     - final20
   * - macro models
     - the macros' Liberty views are typical only, so macro timing carries
       a 10% derate and the power is an estimate
     - every run
