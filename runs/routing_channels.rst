Router markers at the register files: trials after run final3
=============================================================

Run final3 left 290 router markers (signoff's routing check), 19 drc
markers and 12 shorts. The flow's own report of the same layout
(``build/flow/reports/10_eco_drc.rpt``, minimum-area markers on the grid's
stack pads left out, as signoff's routing check leaves them out) placed
them in two clusters:

* 213 at x = 57.395 um, y = 100 to 139 um: M4 spacing between signal nets
  and VSS at the pin edge of register file 0 of histogram 3 (mirrored, pins
  on its east edge at 57.44 um). The router reached those pins by a via
  from the M5 track at 57.42 um, 20 nm inside the edge, whose M4 pad
  reached the supply bar that ends 48 nm inside the edge.
* about 50 over and beside register file 3 of histogram 0 (x = 40 to 49 um,
  y = 20 to 40 um): M6 shorts and V4 to V6 cut spacing, where global route
  overflowed (591 units in final3's global route, 555 in final2).

Each trial below ran the flow from the floorplan through the post-route ECO
at 8 threads on 7 or 8 pinned cores, with the same synthesized netlist.
Markers are the flow's own count without minimum-area markers; timing is
the flow's own at SS (setup) and FF (hold) on extracted wires.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global-route overflow
     - Markers after detailed route
     - Markers after the ECO
     - Setup / hold after the ECO
   * - final3's flow
     - (commit 0bb14b9)
     - 591
     - 242
     - 290 (signoff)
     - +16.7 / +6.4 ps (signoff)
   * - bands
     - histogram rows 0 and 1 between three equal bands of rows; pdngen's
       stacks kept on every other bar of the register files
     - 19
     - 331, 323 of them at x = 57.4 um
     - not run
     - 
   * - tracks
     - as bands, and every macro moved so that an M5 track runs 4 nm outside
       its pin edge
     - not read
     - 67, 42 of them M5 spacing to the VDD stacks at the FN pin edges
     - not run
     - 
   * - stacks
     - as tracks, landing straps centred under M9, register files with
       single-cut stacks of the grid's own, 0.25 um clear of the pin edge,
       one more VSS strap beside the notch
     - 41
     - 18
     - 47
     - +10.3 / +6.4 ps
   * - mesh
     - as stacks, M8 and M9 straps 1.92 um wide every 8 um on each net,
       without the extra strap beside the notch
     - 15
     - 35 (10 at the scan pins on M7)
     - 138 (about 40 at the FN pin edges, after 1,031 hold buffers)
     - +17.9 / +6.2 ps
   * - margin
     - as mesh, scan pins on M5, hold repaired at global route with a 20 ps
       margin
     - not read
     - 21
     - 46
     - +17.0 / +16.3 ps
   * - strips
     - as margin, and an M5 obstruction over the strip inside each macro's
       pin edge
     - not read
     - 16
     - 16
     - +9.8 / +14.1 ps

The remaining 16 lie in the 4 um gap between the histogram row of the west
arm and the output buffer row (8), at the notch's inner corner beside the
core_clk pin (4) and one each at single cells. Commits e6c5b46, ea31070 and
2e19b50 hold the strips trial's flow.

The clock rounds of the ECO
---------------------------

In both the margin and the strips trials the ECO's clock rounds ended with
output-buffer chain 1 far off its schedule (-65.7 and -69.8 ps): over the
last three rounds its extracted arrival swung by 50 to 120 ps while the
placement estimate asked for steps of 17 to 48 ps. Its pad buffers were
rebuilt each round at a macro clock pin, on a pin edge without rows, and
legalized to different sites. Commit d55f29f places them at the chain's
last buffer instead; run final4 is the first to use it.
