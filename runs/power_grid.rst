Power grid
==========

The grid has M1 and M2 rails, M9 straps 1.6 um wide with one strap of each
net every 16 um, and M8 straps of the same size and pitch (``make pdn``).
Stacks from every M9 strap reach each rail of its net and each macro supply
pin that it crosses. Nothing is drawn in the notch.

This grid broke the kit's M7, M8 and V8 rules. It was redrawn with M7
straps under the M9 straps, as "Grid rules, port buffers, scan_enable and
scan constraints" (section Power grid) describes; the sections below record
how the first grid came about.

M8 over the rails
-----------------

The first grid, built by pdngen in one pass with M8 and M9 straps and stacks
from M9 to the rails, stopped with PDN-0179 (channels it could not repair).
Both M2 and M8 run east to west, so a rail under an M8 strap of the other net
crosses no M9 strap where its stack could pass: about two rails of each net
under every M8 strap were cut off over their whole length.

pdngen now builds the rails, the M9 straps and their stacks, and a script
(``flow/mesh.tcl``) draws the M8 straps with a window wherever a stack of
the other net passes through M8, then cuts M8 to M9 where the nets agree.
Each piece of M8 keeps at least one strap of its own net.

Macros
------

With straps 2 um wide every 20 um, register files (8.36 um wide) and some
SRAMs lay between two straps of a net, and pdngen's macro grids with straps
of their own cut the core straps over the west arm into pieces that it then
removed as floating. The pitch went to 16 um, which puts two straps of
different nets over every SRAM, and the register-file channel went to
7.28 um, which puts every register file of a row that starts on the core
edge under straps of both nets. Where pdngen still made no stack to a pin
that a strap crosses, the script adds single-cut stacks (2,915).

.. list-table::
   :header-rows: 1

   * - Grid
     - check_power_grid VDD
     - check_power_grid VSS
   * - One pdngen pass with M8
     - stopped (PDN-0179)
     - stopped
   * - M8 with windows, macro straps of their own
     - 9 macros cut off
     - 3 macros cut off
   * - Pitch 16 um, register files on the strap pitch, added stacks
     - connected
     - connected

First drop estimate
-------------------

At the first placement we fed VDD at an assumed bump array of at most 40 um
per rail, spread evenly over the die (8 by 5, 16 um pads on M9), and ran
OpenROAD's analyze_power_grid with M8 and M9 at 8.4 and 8.9 mOhm
(``make reports``). Power is the tool's default activity at SS, 214 mW,
with 81 mW in the macros.

The first M8 straps stopped at a window wherever a stack of the other net
passed, every 8 um, so M8 carried almost no current along x and the rails
did. The straps now run on as bars between the other net's landing pads.
The last VDD strap also stood 15 um short of the east core edge, so VDD
gets one more strap there.

.. list-table::
   :header-rows: 1

   * - Grid
     - Mean drop at cell pins
     - Worst drop
     - Cells over 2%
   * - M8 cut at every stack, bumps from 20 um
     - 36 mV (5.8%, tool's average)
     - 240 mV at a macro pin
     - not counted
   * - M8 as bars, edge strap, bumps spread evenly
     - 8.2 mV (1.3%)
     - 38.6 mV (6.1%) at (113, 40) um
     - 12,550 of 98,309

The worst cells lie in the lanes midway between four bumps, where the
power density is highest, so the grid does not meet the 2% of R9 yet. Not
checked: signoff's own ir check (TT, the workload's activity, the kit's
resistances), the M8 bars against the kit's spacing rules, and VSS.

Drop at sign-off, and the denser mesh
-------------------------------------

Sign-off's own drop check (TT, the workload's activity, the kit's
resistances: 0.4 ohm a square on M7, M8 and M9 alike, 11.8 ohm a cut on V4
and V5, 8.2 on V6 and V7, 6.3 on V8) first ran in run final3, whose power
check measured 263.6 mW, 212.5 mW of it in the macros. It feeds a net over
all its M9 pins unless the configuration names sources, and read 2.66% on
VDD and 10.74% on VSS so. With the feed points of the assumed bump array
(``scripts/power_sources.py``) on the same database it read:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst
     - Cells, worst and mean
     - Cell pins over 2% (14 mV)
   * - VDD
     - 5.25% (36.8 mV) at register file 0 of histogram 3
     - 22.5 mV, 5.2 mV
     - 1,082 of 306,596
   * - VSS
     - 11.77% (82.4 mV) at (176.31, 103.68) um
     - 82.4 mV, 7.6 mV
     - 27,664 of 306,596

Two causes, read from the voltage files: the mesh itself (one 1.6 um strap
per net every 16 um on M8 and on M9 is about 4 ohm a square at these
resistances, and each bump carries about 12 mA), and the west arm's east
end, which hung on the rails, since its M9 strap stops short of the notch
and the M8 straps there missed its landing strap. The grid stage now draws
M8 and M9 straps 1.92 um wide every 8 um on each net and centres the
landing straps under M9, which brings the M8 straps onto the landing strap
at the notch. The register files get two single-cut stacks on every other
bar of each net, whose single V5 cut, like pdngen's stacks, sets their
resistance. The next whole run gives the figures.

Run final4 measured 3.58% (VDD) and 6.29% (VSS) with that grid
(runs/signoff_final4.rst). One more trial followed, on the flow of commit
6cf1151: landing straps under every M9 strap (every 8 um per net instead
of 16) and register-file stacks on every bar, up to three for each strap
crossing. Global route showed 101 units of overflow (29 in final4), detailed
route 16 markers as before, setup +44.2 ps and hold -11.8 ps; but the
ECO's last detailed route ended with 20,192 violations, 9,764 of them on
signal nets (7,517 M1 spacing), spread over the lanes. Its drop was not
measured, and the change was not taken. The drop stays open.

Macro straps, channel and band straps
-------------------------------------

The voltage files of run final4 showed three causes. Each register file's
bars were fed by one or two single-cut stacks at an M7 strap near one edge,
and the drop check draws a macro's current from the middle of every bar:
0.4 mA went through 31.8 ohm of single cuts and 19 ohm of bar, about 21 mV.
Rows east of histogram 3 reached VSS only 14 um away, since the strap at
x = 97.08 um lies over the register file's edge. And the rows of the clock
pads and root buffers draw up to 33 uA/um, against 1.5 uA/um at the median.
The grid stage now draws each macro's own M5 and M7 straps near its middle
with via arrays sized from its current, puts landing straps into rows that
end more than 8.3 um from one, adds short straps along the macro rows and
around the core_clk pin, and gives every rail stack six V5 cuts in place of
one. doc/floorplan.rst (power grid) derives the counts and distances.

Each grid was judged first on final4's placement, with its special nets put
into final4's DEF (runs hyb and hyb2, ``signoff run --only power,ir``), and
then laid out whole.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD worst
     - VSS worst
     - Routing
   * - final4
     - stacks at the crossing straps
     - 25.0 mV (3.58%), register file
     - 44.1 mV (6.29%), west arm
     - 0 markers
   * - hyb
     - macro straps, channel straps, six V5 cuts (final4's placement)
     - 16.5 mV (2.36%), clock pad below the sample buffer
     - 16.3 mV (2.33%), clock root
     - not laid out
   * - g1
     - as hyb, laid out
     - not measured
     - not measured
     - 6,400 Rect Only on M6: the two arrays of each macro link had M6
       pads of different size
   * - hyb2
     - as hyb, links with one M6 pad, band straps (final4's placement)
     - 34.0 mV (4.86%) at the notch corner
     - 10.7 mV (1.52%)
     - not laid out
   * - g3
     - as hyb2, band straps kept clear of the notch, with the clock groups
       of run clock_groups
     - 14.3 mV (2.04%) at (176.74, 108.81) um
     - 11.6 mV (1.65%)
     - routing passes (sign-off's check)

In hyb2 the rows at the notch corner had lost the VDD strap at x =
174.46 um, which an end limit of 8.0 um had added and the derived 8.3 um
no longer did, and the clock root's rows hung 8 um off their last strap.
The band straps around the clock pin now move sideways, up to 8 um, until
they clear the notch and the other straps. In g3 the one rail over 2%, at
y = 108.81 um, ran under a band strap that reached past its band to its
M8 strap but had no stack there. A band strap now stacks onto every rail of
its net that it crosses (commit 3227776). The macros read 10.7 mV at most
(register file 0 of histogram 0, VSS), of which the mesh and bumps are
most. Release run final6 gives the figures of the committed grid.
