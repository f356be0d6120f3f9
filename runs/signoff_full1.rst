First whole sign-off run
========================

``signoff run`` ran whole, in both modes at SS, TT and FF with extracted
parasitics, on the first routed layout: the final DEF and GDS and the
synthesized netlist as the back-end stages left them at 00:09, on top of
commit 67bfc24 with the back end's working changes of that moment. It took
33 minutes on 8 cores. The run is named ``full1`` below and in the table.

Verdict: SIGNOFF FAIL. Fifteen checks passed, among them the bench, coverage,
mutants, size, placement, grid, macros, corners, clocks, sdc, constrained,
exceptions and the throughput goal.

Excerpt of the report::

    ERROR rtl          yosys exited with 1: final.v:406620: Cannot add cell `\clock_hang_0_0'
                       because a signal with the same name was already created
    FAIL  lvs          47 shorts: net8412 to reg_wdata[14] to reg_wdata[29], ...
    FAIL  electrical   slew/func/SS: 34 pins over; worst gen_lane[9].u_lane.u_clock_gate.u_icg/SE
                       0.3879 ns (at most 0.32); port_buffers: 23 ports meet logic with no buffer
    FAIL  parasitics   SS: 81 of 115533 loaded nets have no or partial parasitics: clock_hang_0_0, ...
    FAIL  slack        setup/func/SS: -0.18425 ns, scan_in[14] to gen_lane[13].u_lane.ffe_low[61]/SI
                       hold/shift/SS: -0.060267 ns, scan_enable to gen_lane[5].u_lane.ffe_high[8]/SE
                       output_hold/shift/SS: -0.01895 ns, readout_tdata[186]; 79 of 343 endpoints
    FAIL  routing      about 300 router markers (Corner_Spacing M4 at macro edges, cut spacing V4 to V6)
    FAIL  drc          M7.W.2 2530, V8.S.1-2 8759, V8.W.1 5284, M8.A.1 76, M8.L.1 31, M8.S.1 22
    figures: synth_cells=91174 die_area_um2=55171 cell_area_um2=15238 setup_slack_ns=-0.18425
             hold_slack_ns=-0.060267 wire_length_um=8.0718e+05

Diagnosis
---------

- One fault stopped seven checks. The clock stage names a hang-point
  buffer ``clock_hang_0_0`` and also a net of that name, and the netlist
  reader refuses a cell and a net with one name. gatesim, equiv, rtl,
  structure, crossings, power and ir therefore judged nothing, and the same
  81 nets show as unextracted.
- The power grid's via arrays between M7, M8 and M9 break the kit's V8
  width and spacing rules, and the wide M7 landing shapes break M7.W.2. Nearly
  all drc markers are there.
- scan_enable has no buffer tree yet, so its slew and its shift-mode hold
  miss at the lane clock gates.
- Port buffers are missing on 23 ports that feed logic directly.
- In func mode the scan inputs are timed into the SI pins, which carry
  nothing while scan_enable is 0. In shift mode the output budget writes a
  minimum of 0, which the outputs miss for hold.

Fixes that followed
-------------------

The grid's vias are drawn to the deck's V8 rules, scan_enable gets a tree,
every switching port gets a buffer, the clock stage gives its buffers and
nets distinct names, and the scan-port budgets are reworked. Their figures
are in the next run's record.

Not checked
-----------

The whole run read the layout of one moment of the back end's work, not a
clean rebuild, so its figures describe that layout only.
