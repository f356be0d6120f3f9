Whole sign-off runs final4 and final5
=====================================

Run final4 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone:
the flow from the empty build folder through the finish stage at commit
d55f29f, then, with the clone pulled to 9af9a86 (the same flow but for the
ECO's clock rounds, which 1810cd1 stops when a round makes the worst chain
worse, and records), the ECO, GDS, hand-off views, the whole ``signoff
run`` at ``-j 8`` and our own checks. The content-hash stamps reran only
the ECO after the pull. Its layout has the changes recorded in
``routing_channels.rst`` and ``power_grid.rst``: bands of rows around
histogram rows 0 and 1, macros on the tracks, M5 strips inside the pin
edges, the denser mesh, centred landing straps, register-file stacks of the
grid's own, and hold repaired at global route with a 20 ps margin.

Run final5 is the same command in the same folder at commit 7b5411e, whose
changes touch no stage of the flow (pending rows, the crossing list and our
scan-chain trace), so it is a second whole ``signoff run`` and own-check
pass on final4's layout.

Final4
------

Verdict: SIGNOFF FAIL, not signed off; 24 checks pass. Excerpt::

    PASS  slack        42 of 42; setup_slack_ns=0.028259 (func, SS), hold_slack_ns=0.014119 (FF)
    PASS  electrical   13 of 13
    PASS  clocks       clock_latency_ns=0.3458 clock_skew_ns=0.0490 port_skew_ns=0.0395
    PASS  lvs          7 of 7
    PASS  equiv, rtl, structure, gatesim, parasitics, power (power_mw=266.25, macros 212.33)
    FAIL  routing      6 of 7: fail pending/*: nothing fails under the pending row greipaldin_eq:routing
    FAIL  crossings    unlisted/func: u_status_transfer.register_status[45] (cfg_clk) to scan_out[0]
                       other/u_readout_stream.*: u_register_file.*: matches no crossing
    OPEN  ir           drop/VDD: 3.578 %, 25 mV at gen_histogram[2]...gen_level[3]...u_macro (44.9, 122.016)
                       drop/VSS: 6.2939 %, 44.1 mV at clock_hang_1_pad_1 (99.522, 139.86)
    OPEN  drc          rule/V0.M1.AUX.3: 1 at (191.06, 27.41)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL greipaldin_eq (not signed off): 24 passed; failed: crossings, routing; open: ir, drc

Against final3: the router's 290 markers, 12 shorts and 18 of 19 drc
markers are gone; setup went from +16.7 to +28.3 ps and hold from +6.4 to
+14.1 ps; the worst drop at the assumed bumps from 5.25% to 3.58% on VDD
and from 11.77% to 6.29% on VSS. Cell pins over 2%: 58 (VDD) and 404 (VSS)
of 298,898, against 1,082 and 27,664; mean 2.2 and 2.9 mV.

The two failures were the configuration's: routing passed under a pending
row, and the scan chains, stitched by location, now end the cfg_clk chain
at a status transfer register, which the crossing list did not name.

Own checks on final4: starting utilization 62.9%, hold buffers 4.47% of
the cell area, SLVT 16.7% of the cells, clock-path slew not limited, the
four-state reset runs pass; the clock script measured core_clk insertion
338.1 to 360.9 ps (mean 347.9, skew 22.7 ps), host_clk and cfg_clk skew
4.4 and 2.3 ps, and the groups: buffer mean -68.8 ps (planned -60, worst
sink 21.9 ps off), histogram -62.4 ps (worst 17.2 ps off), decision carry
+38.7 ps (worst 1.4 ps off), so it fails on two groups. The scan shift
check failed: its chain trace did not take the CKINVDCx20 that timing
repair put on chain 10 for an inverter. Commit 7b5411e lets it; all 16
chains then pass on final4's netlist.

Where the drop remains
----------------------

Read from ``ir/VSS.voltage.csv`` and ``ir/VDD.voltage.csv`` of final4:

* the register files: 24 to 25 mV on VDD at register file 3 of each
  histogram and 29 to 34 mV on VSS at register files 0 and 1, where a
  landing strap crosses the macro only near an edge and gives it one or
  two single-cut stacks on every other bar;
* VSS in the west arm east of histogram 3 (x = 90 to 130 um, y = 110 to
  150 um, 321 of the 404 cell pins over 2%): the VSS landing strap at x = 97.08 um
  lies over the edge of register file 3 of histogram 3, so the rows east
  of it reach VSS only at the landing strap 16 um away;
* smaller spots by the sample buffer row (x = 230 to 280 um, y = 50 um).

Final5
------

The same layout, at commit 7b5411e (pending rows from final4, the cfg_clk
chain's end in the crossing list, our chain trace taking CKINVDC for an
inverter), with ``--record``, which wrote ``runs/signoff.csv``.

Verdict: SIGNOFF OPEN, not signed off. Excerpt::

    PASS  crossings, routing, lvs, slack, electrical, clocks, equiv, rtl, structure,
          gatesim, parasitics, power, corners, sdc, constrained, exceptions, ...
    OPEN  ir           drop/VDD: 3.578 % (at most 2), 25 mV at gen_histogram[2]...gen_level[3]...u_macro
                       drop/VSS: 6.2939 % (at most 2), 44.1 mV at clock_hang_1_pad_1 (99.522, 139.86)
    OPEN  drc          rule/V0.M1.AUX.3: 1 at (191.06, 27.41)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: setup_slack_ns=0.028259 hold_slack_ns=0.014119 power_mw=266.25 cell_area_um2=15448
    SIGNOFF OPEN greipaldin_eq (not signed off): 26 passed; open: ir, drc

Own checks: 7 of 8 pass, the scan shift simulation among them (16 chains);
the clock script fails on the buffer group (worst sink 21.9 ps off) and the
histogram group (17.2 ps off), as in final4.
