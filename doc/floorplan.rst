Greipaldin-EQ floorplan and clocking
====================================

Greipaldin-EQ is an L-shaped block. The acquisition memory controller fills
the notch at the northeast, and the block wraps around it on the south and
on the west. Samples come in on the notch's inner edges, decisions leave at
the east end of the long south arm, and the readout and register port sit
on the west edge, toward the host fabric. The figures below come from the
first estimate of 80,000 cells. The outline is fixed at RTL freeze from the
synthesized area (see runs/), and we will update these figures from runs/
at that point.

Outline
-------

The starting utilization is the area of cells and macros over the area of
the L, and the specification sets it at 63%. The notch takes 40% of the box
width and 45% of its height, so the L is 82% of its bounding box.

=========================  ====================================  =============
quantity                   derivation                            value
=========================  ====================================  =============
standard cells             80,000 at about 0.15 um2              12,000 um2
256x64 macros              16 x 16.72 x 42.0 um                  11,236 um2
128x64 macros              16 x 8.36 x 33.6 um                   4,494 um2
area of the L              (12,000 + 15,730) / 0.63              44,016 um2
bounding box               44,016 / 0.82 at 1.6 to 1             293 x 183 um
notch                      0.40 x 293 by 0.45 x 183              117 x 82 um
long (south) arm           183 - 82 high                         293 x 101 um
west arm                   293 - 117 wide                        176 x 183 um
synthesized cell area                                            see runs/
=========================  ====================================  =============

The notch belongs to the acquisition memory controller. It has no rows, no
cells, no wires and no power grid of ours.

::

              x=0                                 x=176                   x=293
       y=183  +-----------------------------------+
              | output buffer row (8 macros)      |
      readout | histograms 2, 3 row (8 macros)    |          notch
      pins    | updaters 2, 3, readout FIFO,      |   (acquisition memory
              | readout stream, register file     |   controller, sample
      reg     |                                   |   pins on its inner edges)
      port    | histograms 0, 1            +------+-----------------------+ y=101
      pins    | (8 macros),                | sample buffer row (8 macros) |
              | updaters 0, 1              +------------------------------+
              |          lanes 0 to 15 west to east, resolver, LMS        | decision
       y=0    +-----------------------------------------------------------+ pins
                                 scan pins (south edge)

Placement of the units
----------------------

The lanes are three quarters of the logic, so the long arm is theirs. They
run west to east in symbol order, which gathers the decision word toward the
east edge. No fence holds the lanes to that order, and the placer does not
always keep it. In run final20 the centres of lanes 0 to 7 lie between
x = 151 and 175 um, and lanes 8 to 15 follow in reverse order, from lane 15
at x = 196 um to lanes 8 to 10 at x = 243 to 252 um. The sample buffer row
lies along the notch's south edge, where the samples enter, with the lanes
below it. The row stands a few microns off that edge, so the sample input
registers sit at their pins. The histogram
arrays follow the lanes that feed them. Updaters 0 and 1 (lanes 0 to 7) and
their eight macros take the west end of the long arm, and updaters 2 and 3
with theirs go into the west arm. The output buffer takes the north edge of
the west arm, next to the readout pins, so its 256-bit reads stay short
while its 128-bit writes from the lanes take register stages on the way up.

Every long wire (buffer to lanes, lanes to the east edge, lanes to the
histograms, lanes to the output buffer, tap broadcasts) gets a register
stage of its own, and each read-modify-write loop stays beside its macros.

Each region's cell area at placement stays under about 60% of its free
area. Scan, the clock trees and repair add 8 to 24% by routing, which
brings a region at 60% to at most about 74%. The lane region is the tight
one. The long arm east of the histogram column is 248 x 101 um, and the
sample buffer row with its halo takes about 7,000 um2 of it, which leaves
about 18,000 um2. The lanes (about 3,750 cells each, about 9,000 um2 in all)
fill 50% of it, so the resolver, the LMS unit and record control have about
1,800 um2 there before the region reaches 60%. The first placement checks
this before anything else.

Macros
------

Both macro types have their signal pins on the left edge in M4 and block
M1 to M4 only, so M5 to M7 route over them. The macros are placed in
mirrored pairs whose pin edges face a shared channel, and pairs stand back
to back. A row stands against the core edge unless pin registers need
rows in front of it, and every macro has a halo for tap cells and hold
buffers.

===============  ==================  =====  ================================
group            macro               count  arrangement
===============  ==================  =====  ================================
sample buffer    fakeram_256x64      8      one row of four pairs, 134 um of
                                            macros plus four channels, 42 um
                                            high, along the notch's south
                                            edge
output buffer    fakeram_256x64      8      one row of four pairs along the
                                            north edge of the west arm
histograms 0, 1  fakeregfile_128x64  8      two pairs wide and two rows
                                            high, about 48 x 67 um with its
                                            channels, at the west end of the
                                            long arm, with equal bands of
                                            rows under, between and over
                                            the two rows
histograms 2, 3  fakeregfile_128x64  8      one row of four pairs, 33.6 um
                                            high, under the output buffer
===============  ==================  =====  ================================

The two rows of histograms 0 and 1 do not stand on the core's south edge.
Each pair's pin channel is closed east and west by register files, which
block M1 to M4, so the wires from its pins must leave it at its ends. With
the rows stacked from the south edge, those ends met a 4 um gap and the
core edge, and global routing overflowed there (runs up to final3). The
rows now share the arm's height with three equal bands of rows, so each
channel opens at both ends into logic.

Every macro stands on the routing tracks: its M4 pins on M4 tracks, and an
M5 track 4 nm outside its pin edge, so that a via from M5 lands outside the
macro and its M4 pad stays clear of the supply bars that end 48 nm inside.

Back-to-back macros may abut, but the track move rarely lets them. Each
macro moves toward its pin channel, so two macros that stand back to back
move apart. In the SRAM rows the gap that keeps both pin edges on their
tracks is 8 nm plus a whole number of 48 nm M5 pitches, and run final7
left 8 nm at two edges and 56 nm at four. The SRAM's obstruction covers its
whole outline on M1 to M4 and is wide metal, so the router flagged both
sizes of gap: 8 nm breaks the 18 nm spacing of M1 to M3 and the 72 nm that
M4 needs beside wide metal, and 56 nm breaks M4's. Those were the 12
spacing markers between abutting macros. A shared edge with no gap would
merge the two obstructions and would be legal. The SRAM pairs now start
72 nm apart, and the track move only widens that, to 104 or 152 nm.

The register file's M4 obstruction stops 100 nm inside each side edge, and
its M1 to M3 obstructions cover the outline. Its back-to-back edges were
24 nm apart in final7, which meets the 18 nm of M1 to M3, and 224 nm apart
on M4. So the register-file rows keep no added gap. The floorplan stage
measures every back-to-back edge after the track move, layer by layer,
against the spacing that the technology gives for the shapes' width and
common run, and stops on one that is too narrow.

The sample buffer row is 17 um plus its channels longer than the notch's
117 um south edge, so it runs on under the west arm. The west arm above the
long arm is 82 um high and holds the output buffer row (42 um) and the
histogram row (33.6 um), which leaves about 6 um for halos. The histogram
row may therefore reach a little below y = 101, where the two arms meet
without a boundary. The output buffer row stands off the west edge by
enough rows for the readout output registers, which must sit at their pins.

Pins
----

========================  =====  ========================  ====================
interface                 pins   edge                      layers
========================  =====  ========================  ====================
sample input              130    notch's inner edges       M5 and M7 on the
                                                           south edge, M4 and
                                                           M6 on the west edge
core_clk and core_rst_n   2      notch's inner corner      M4
decision stream           33     east end of the long arm  M4 and M6
readout                   261    west, upper part, beside  M4 and M6
                                 the output buffer
register port             83     west, lower part          M4 and M6
other clocks and resets   4      west                      M4
scan                      33     south                     M5
========================  =====  ========================  ====================

The west edge carries 348 pins in 183 um, about one pin every 0.5 um, which
is about eleven M4 tracks. Where a macro stands against the west edge, the
pins in front of it are on M6, because the macros block only M1 to M4.

Power grid
----------

The cell rails are on M1 and M2, the mesh is on M8 (horizontal) and M9
(vertical), and M7 landing straps under the mesh carry the current down to
the rails and the macros. M3 to M6 keep only the via stacks, so they stay
free for signals. The grid is built by ``flow/2_pdn.tcl`` with the
procedures in ``flow/mesh.tcl``, and its sizes are in ``flow/settings.tcl``.

The target is 2% per rail, 14 mV at 0.7 V, at the workload's power with
the macros' own Liberty power plus the specification's assumed 3.0 mW per
256x64 and 2.5 mW per 128x64 macro. In run final4 that was 266 mW, of which
the macros drew 212 mW (6.9 mW a RAM, 6.4 mW a register file) and the cells
54 mW. We split the 14 mV as follows: about 4 mV for the bumps and the
M8/M9 mesh, 3.5 mV for a rail between two stacks, 3 mV for a stack, and
4 mV for a macro's connection from M8 down to its supply bars.

Mesh and bumps
~~~~~~~~~~~~~~

M8 and M9 straps are 1.92 um wide, one of each net every 8 um, fed at the
assumed bump array of 40 um per rail with 16 um pads on M9, which the
integration notes state as a requirement on the chip's grid. A 40 um bump
cell covers 1,600 um2, so each bump of a rail carries about 10 mA. The kit's
M7 to M9 have 0.4 ohm a square, so the mesh has to be this dense.

Rails and landing straps
~~~~~~~~~~~~~~~~~~~~~~~~

A rail is M1 and M2 in parallel, each 18 nm wide, which is 27.9 ohm/um. At
the workload of run final4 the current per um of rail (8 um windows) was
1.5 uA/um at the median, 3.6 uA/um at the 90th percentile, 7 uA/um at the
99th and up to 33 uA/um in the rows of the clock pads and root buffers. A
rail fed every S um from both ends drops r j S^2/8 in the middle, and a row
end L um past its last stack drops r j L^2/2. With 3.5 mV at 3.6 uA/um,
S is at most 16.7 um and L at most 8.3 um. So:

* each net has an M7 landing strap every 16 um, VDD and VSS 8 um apart
  (``landing_max_gap`` 16.7)
* every row reaches a landing strap of each net within 8.3 um of its ends
  (``landing_max_end``). Where a macro's edge or the notch leaves a row
  further than that, ``channel_landing_straps`` puts a strap of its own
  into the row, a third of the way across the open stretch. In the
  floorplan of RTL freeze that adds three VSS straps: east of histogram
  array 0, west of the sample buffer row and in the west arm east of
  histogram 3, where the strap at x = 97.08 um lies over the register
  file's edge and the rows reached VSS only 16 um away.
* rows that end at the notch's west edge, above its inner corner, hold the
  sample pins' port buffers and input registers and the repair buffers
  around them, which draw current as densely as the macro bands (33 uA/um).
  There each net needs a stack within 2.7 um of the row end
  (``landing_notch_end``, from r j L^2/2 at 3.5 mV). VSS has a regular
  strap at x = 177.08 um, at the row ends (177.12 um), but VDD's nearest
  was at 169.08 um, so those VDD rails were fed from one side over 8 um.
  That made the 1,500 MHz grade's VDD drop peak, 1.94% at (176.6,
  111.5) um in runs final10 and final12. ``channel_landing_straps`` now
  puts a strap of the missing net at the row end, 1 um from the other
  net's (``landing_notch_apart``), which adds a full-height VDD strap at
  x = 176.08 um for both grades. A first version put it a third of the
  way back from the row end, at 174.456 um, which halved the peak but left
  the rails 2.7 um past their last VDD stack (run final15a).
* in the rows along each macro row (5.4 um deep) and within 12 um of the
  core_clk pin, where the clock pads, pin registers and root buffers draw
  up to 33 uA/um, ``band_landing_straps`` adds short straps under the other
  M9 straps, so that each net has a stack every 4 and 12 um there and no
  rail point is more than 6 um from one.

A stack from a rail to a landing strap has seven cuts on V2, V3, V4 and V6.
pdngen gives it a single V5 cut (11.8 ohm, over half of the stack), so
``widen_rail_stacks`` draws six there, which takes the stack from about
20 to 10 ohm. At 16 um of rail at 7 uA/um that is 1.1 mV.

Macros
~~~~~~

A macro's supply pins are M4 bars across it, one bar of each net every
0.768 um: 44 per net on a register file (8.36 x 33.6 um) and 55 on a RAM
(16.72 x 42 um). Sign-off's drop check draws each macro's current from the
middle of every bar, so the bars are fed near the middle. Each net gets an
M5 strap and an M7 strap on top of it, 0.544 um wide and 0.45 um off the
middle (``macro_supply_straps``). The cut counts follow from the current:

========================  =============================  ===========  ========
path                      current                        resistance   drop
========================  =============================  ===========  ========
V4 on each bar, 7 cuts    9.1 mA / 44 = 0.21 mA          1.7 ohm      0.35 mV
bar to its middle         0.21 mA                        2.3 ohm      0.48 mV
link every 1.536 um,      9.1 mA x 1.536 / 33.6          1.4 ohm      0.60 mV
2 x 7 cuts on V5 and V6   = 0.42 mA
M5 and M7 to the M8       0.27 mA/um over 8 um           0.39 ohm/um  0.84 mV
straps, every 8 um
V7 at each M8 strap,      2.2 mA                         0.05 ohm     0.1 mV
175 cuts
========================  =============================  ===========  ========

That is about 2.4 mV for a register file and less for a RAM, whose current
(9.9 mA) spreads over more bars. One cut on V4 would have put 2.5 mV on
every bar, and the stacks that pdngen drew at the M7 straps crossing a
macro, one or two single-cut stacks on every other bar near one edge, put
21 mV between the mesh and the middle of the bars (run final4). The links'
M6 pads block one M6 track in twelve at the straps, so the wires from a
macro's pin channel can still cross it on M6.

Spare cells
-----------

The chip takes this block's base layers (cells, wells, implants and their
places) as they stand at tapeout, so a fix found later must be made in the
metal masks alone. For that the flow places clusters of spare cells over the
whole standard-cell area, with their inputs tied low and their outputs open.
A fix reconnects the cells of a nearby cluster by metal and leaves every
other cell where it is.

Mix
~~~

A small fix in this block takes a few registers with the design's
synchronous reset and enable, their next-state gates, a gate on a valid or
an enable, one more term in a read multiplexer, or a repeater for a long new
wire. One cluster holds what such a fix needs, for fixes in general and not
for any one change:

======  ====================  =====  ===============================================
role    cell                  count  use
======  ====================  =====  ===============================================
reg     SDFHx1_ASAP7_75t_R    4      register, the design's own scan flop, so that a
                                     new register can also join a chain by metal
ao22    AO22x1_ASAP7_75t_L    2      enable (load or hold) ahead of a register, or a
                                     multiplexer term
and2    AND2x2_ASAP7_75t_L    2      synchronous reset, or a gate on a valid
or2     OR2x2_ASAP7_75t_L     2      set, or an enable made of two conditions
nand2   NAND2x1_ASAP7_75t_L   2      decode, general logic
nor2    NOR2x1_ASAP7_75t_L    2      decode, general logic
inv     INVx1_ASAP7_75t_L     2      QN back to Q, or an inverted control
ao222   AO222x2_ASAP7_75t_L   1      a read multiplexer term of three sources
xor2    XOR2x1_ASAP7_75t_L    1      compare or toggle
buf     BUFx4_ASAP7_75t_L     2      repeater for a new long wire
tie     TIELOx1_ASAP7_75t_L   4      ties the 52 inputs, at most 16 each
======  ====================  =====  ===============================================

A register with synchronous reset and enable takes one SDFHx1, one AO22 and
one AND2, and the INV turns its QN back into Q where the fix needs it. The
gates are LVT, the faster of the design's two main flavours, so that a
spare on a new path is no slower than the logic it joins. The registers are
RVT, as most of the design's are.

Count
~~~~~

We take about 1% of the standard-cell instances, enough for a handful of
fixes of the size above in every region of the block: 20 cells a cluster on
the grid below gives 57 clusters, 1,140 spare cells and 228 tie cells. The
spares are 175 um2 and the ties 10 um2, about 1.2% of the cell area
(``build/flow/reports/4_spares.rpt`` gives the figures of each run, with and
without the spares).

Spread
~~~~~~

A fix that takes a spare at a distance d from where it is needed adds up to
2d of new wire, out to the spare and back. With the platform's average
signal wire (32.3 ohm/um, 0.173 fF/um) and the drive of an x1 gate at SS
(about 5.2 ps/fF in the Liberty tables of NAND2x1, AO22x1 and INVx1, LVT),
that wire costs about 1.80 d + 0.0112 d^2 ps. In a whole core_clk period at
SS (666 ps at 1,500 MHz) such a wire could go 176 um out and back. We allow
a fix one eighth of the period, 83 ps, which gives 37 um: every register
must lie within 36 um (Manhattan, from its centre to the centre of the
cluster) of a complete cluster (``spare_reach``).

The clusters stand on a grid of 22.68 um from the die's southwest corner,
named ``c<column>r<row>`` (``spare_pitch``). Each grid point takes the
nearest place, within a third of the pitch, where four rows have room for
the cluster, so points over the macros, the notch and the narrow channels
get none. The grid covers both arms and the region beside the notch. The
largest distance from a register to a complete cluster is 22.49 um in run
final20 (1,400 MHz) and 22.54 um in run final21 (1,500 MHz), well inside
the reach, and the hand-off's spare check fails beyond 36 um.

The spare listing of the hand-off names, for each of these units, the
complete cluster nearest to the centre of its registers, and the farthest
of its registers from its own nearest cluster. The decision output
registers stand in two groups, beside the notch's inner corner and in the
long arm, so each group has its row. In run final20 (1,400 MHz):

========================================  ========  ===============  ============
unit                                      cluster   distance, um     farthest
                                                                     register, um
========================================  ========  ===============  ============
register file (register port)             c03r00    11.00            22.09
configuration transfer                    c04r00    16.46            22.42
status transfer                           c04r00    14.68            20.11
readout FIFO                              c03r02    3.19             22.22
decision outputs, group at the notch      c07r05    6.50             16.54
decision outputs, group in the long arm   c11r02    10.51            12.18
lane 0                                    c07r01    9.28             22.18
lanes 1 and 2                             c06r01    13.95 and 5.77   20.70
lanes 3 to 5                              c06r02    7.73 to 13.99    21.95
lanes 6 and 7                             c07r02    9.84 and 8.53    21.69
lane 8                                    c10r02    7.65             21.83
lanes 9 and 10                            c11r02    11.34 and 19.10  21.96
lane 11                                   c10r01    9.94             20.56
lanes 12 to 14                            c09r01    3.04 to 16.71    22.49
lane 15                                   c08r01    8.10             21.58
LMS unit                                  c05r02    1.89             22.12
histogram updater 0                       c01r00    6.57             19.15
histogram updater 1                       c01r02    9.56             18.27
histogram updater 2                       c01r04    5.13             20.23
histogram updater 3                       c03r04    7.52             20.99
========================================  ========  ===============  ============

Clock pins, scan and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare register's clock pin is tied low like its other inputs, and not
hung on a leaf of a tree. Every arm holds registers of core_clk, host_clk
and cfg_clk, and a spare on one clock's leaf would serve that domain alone,
while a tied pin leaves the domain to the fix and keeps the spares out of
the trees, the skew schedule and the clock power. A fix connects the clock
pin to the nearest leaf net of its domain, which adds one pin (about
0.6 fF) to that leaf.

The stage runs after the chains are stitched, so the spare registers are in
no chain. The floorplan check, the scan tracer and the scan description
leave them out by their names, and fail if one is on a chain. A fix whose
new register must be scanned can stitch the spare into a chain by metal.

Spare gates, tie cells and tie nets are dont_touch, so the repairs and the
clock stages neither remove, resize nor buffer them. Spare registers are
left free, because a dont_touch register stops the tree builder; with a
tied clock and open outputs they are on no path that a repair could take
up. The hand-off's spare check shows each cluster complete and unconnected
on the final layout.

Cells are named ``spare_<cluster>_<role><index>`` (``spare_c04r02_reg0``),
and the tie cells ``spare_<cluster>_tie<index>``, each driving the net
``spare_<cluster>_low<index>``.

Clocks
------

==========  ========  ===========  ===========  =====  ====================
clock       period    setup        hold         mode   pins
                      uncertainty  uncertainty
==========  ========  ===========  ===========  =====  ====================
core_clk    714 ps    20 ps        8 ps         func   notch's inner corner
host_clk    1.0 ns    30 ps        8 ps         func   west
cfg_clk     10 ns     300 ps       8 ps         func   west
scan_clk    4 ns      120 ps       8 ps         shift  all three clock pins
==========  ========  ===========  ===========  =====  ====================

core_clk is synchronous with both core-side neighbours. host_clk and cfg_clk
are asynchronous to it and to each other, and cross only through the
readout FIFO, the configuration and status transfers and the reset levels.

The core_clk pin is at the notch's inner corner, which is the centre of the
L. No sink is more than about 280 um (Manhattan) from it. A trunk on the
upper signal layers feeds both arms, and a balanced tree below it serves
the unscheduled sinks. Their arrival at SS must lie between 320 and 380 ps,
which the core_clk neighbours balance against, and within 60 ps of each
other. The macros and the decision-carry register copies leave the balanced
tree and are clocked at their scheduled offsets, which the skew schedule
gives with their reasons. host_clk and cfg_clk enter on the west edge and
clock small trees in the west arm.

Every clock path is limited to an 80 ps transition (10 to 90%) in both
modes. A core_clk phase is 357 ps at a 50% duty cycle. An 80 ps edge is
11% of the period and under a quarter of a phase, so each phase reaches
full swing well before the next edge and the duty cycle at the sinks stays
close to the source's. The kit characterizes its clock buffers (BUFx4f to
BUFx24) at input transitions of 5 to 320 ps, and 80 ps is one of those
points, so the tree's delays are read from the tables rather than
extrapolated. Run final7, built without a limit, reached 128 ps at SS. The
slow pins were the leaves that drive macro clock pins, which load 25 fF
each, after the clock trim had chosen small leaves for their delay. The
tree stage now sizes every clock buffer up to 70 ps at SS (10 ps below the
limit, for the routed wires), and the trim after routing considers only
sizes and flavours that keep the extracted net within 74 ps, because
sign-off's extraction read final7's slowest clock nets up to 4.3 ps slower
than the flow's. Where the largest buffer is not enough, a repeater goes
halfway along the wire, and a leaf that no allowed size makes late enough
gets a delay chain ahead of it. Run final9 reads 75.4 ps at SS and
68.0 ps at FF in both modes, at the clock pin of the farthest output
buffer macro.

Clock gates are ICGs at unit level (lanes when idle, LMS when frozen,
updaters when stopped, register banks). Their test enable is
``scan_enable``, so every gate is open in shift.

In shift the tester drives all three clock pins with scan_clk. The kit's
scan flip-flop checks setup and hold on D in every mode, so the functional
paths between domains would be timed as same-clock paths there. The shift
constraints cut them with false paths to the receiving registers' D pins
only, because ``scan_enable`` selects the scan input of every flip-flop and
no chain crosses a domain.

Stage budget
------------

A core_clk stage gets about 500 ps of cells and wire at SS. Clock-to-output
and setup below are those of the kit's scan flip-flop (SDFHx1, RVT) at SS
for moderate slew and load.

=============================================  =========
item                                           ps
=============================================  =========
period                                         714
clock-to-output                                about 90
setup                                          about 35
setup uncertainty                              20
5% OCV on clock-to-output and data (590 ps)    about 30
local skew and derate on the clock branches    about 40
left for cells and wire                        about 500
=============================================  =========

The CTLE takes about two stages, the FFE about three, the compares one and
the prefix two, followed by the decision and the slicer input.

Port budgets
------------

The port budgets count from the mean clock arrival at the block's
registers. Every port is registered at its pin, so the time left inside the
block only has to cover the pin's wire, its register and the skew of that
register against the mean.

================  ==============  =========  ========================
port              outside         clock      inside, less uncertainty
================  ==============  =========  ========================
sample input      290 ps          core_clk   404 ps
sample_ready      290 ps          core_clk   404 ps
decision stream   360 ps          core_clk   334 ps
readout outputs   500 ps          host_clk   470 ps
readout_tready    550 ps          host_clk   420 ps
register port     5 ns            cfg_clk    4.7 ns
================  ==============  =========  ========================

``readout_tready`` is the one port that is not registered. It enables the
output register stage (about 260 flip-flops) in the same cycle, and a skid
buffer behind that stage keeps it from going deeper. Of the 420 ps, about
70 ps go to setup at the output registers, their skew to the mean arrival
and the 5% derate, which leaves about 350 ps for the fan-out tree. That
needs the output registers at the pins, the tready pin in the middle of
their group and LVT cells in the tree.
