Whole sign-off run final1
=========================

``make gds`` rebuilt the block from a clean clone of commit 6838eea, and
``signoff run`` then ran whole on it, in both modes at SS, TT and FF with
extracted parasitics (33 minutes on 8 cores). Our own checks ran after it on
the same database and on the run's SS and FF parasitics
(``make own-checks``).

Verdict: SIGNOFF FAIL, not signed off. Fifteen checks pass, among them slack
and electrical in both modes at every corner, clocks, sdc, constrained,
exceptions, bench, coverage, mutants, placement, grid and macros.

Excerpt of the report::

    PASS  slack        setup_slack_func_SS_ns=0.018616  hold_slack_func_FF_ns=0.003957
                       setup_slack_shift_SS_ns=1.931008  hold_slack_shift_FF_ns=0.003957
    PASS  clocks       16 of 16; clock_arrival_core_clk_func_SS_ns=0.3114, clock_skew_ns=0.0521,
                       port_skew_ns=0.0270, clock_slew_ps=32.6
    PASS  electrical   13 of 14 items; the 14th is the pending row, which no longer covers a miss
    ERROR structure    yosys exited with 1: final.v:403948: Cannot add cell `\clock_hang_0_0' because
                       a signal with the same name was already created
    OPEN  routing      240 router markers: Corner_Spacing M4 26 (VSS at the macro edge x = 57.395), ...
    OPEN  drc          V0.M1.AUX.3 5, V5.S.1-2-3 5 (116,180 markers in rules that stock blocks break too)
    OPEN  lvs          6 shorts: net8974 to net9024, net8979 to net8982, ...
    figures: synth_cells=91174 cell_area_um2=15098 die_area_um2=55171 wire_length_um=7.6882e+05

Our own checks::

    PASS scan-shift        16 chains of the final netlist
    PASS reset-x           RTL and final netlist: no control output unknown after reset
    FAIL clock-schedule    buffer group -17.0 ps off at u_output_buffer.gen_macro[7] (limit 15),
                           histogram group +31.3 ps off at gen_histogram[0]...gen_level[0] (limit 15)
    PASS hold-buffers      3.45% of the cell area at FF, limit 7%
    PASS slvt-share        6.3% of the cells, limit 32%
    PASS start-utilization 62.9% of the L, target 63%
    PASS clock-slew        the constraints set no clock-path slew limit

    domain      sinks   min_ps  max_ps  mean_ps  skew_ps
    core_clk    15318   321.6   347.4   335.7    25.9
    host_clk      832   342.1   346.3   344.6     4.2
    cfg_clk       549   343.6   347.8   346.1     4.2
    group       sinks  planned  measured  worst_off
    buffer         16    -60.0     -65.5     -17.0
    histogram      32    -60.0     -54.9     +31.3
    carry           8    +40.0     +38.4      -1.6

Diagnosis and what follows
--------------------------

- Seven checks (structure, crossings, gatesim, equiv, rtl, power and ir)
  and the parasitics of 81 nets failed on one fault: the clock stage named
  each hang-point net like its buffer. The flow names them apart since
  commit ba7eddd, and the clock stage was rerun with it, but no whole run
  has read such a netlist yet. Structure, crossings and gatesim pass on the
  placed netlist, and CI proves the routed netlist equal to the RTL.
- The remaining router markers, drc markers and LVS shorts sit in the pin
  channels of the histogram arrays of updaters 0 and 1 and at macro edges,
  where the channel is full. The channels face inward, so the nets of the
  inner macros cross the outer ones on M6 (see ``backend.rst``). Turning
  those pin channels toward the updater logic is the next floorplan change.
- The ECO moves a scheduled chain by one buffer, about 20 ps, so it cannot
  correct the last 2 to 16 ps of the buffer and histogram groups. A finer
  step (buffer sizing) is the next ECO change.
- IR drop was not judged, since power did not run. The first placement's
  own estimate is 38.7 mV worst against the 14 mV target.

Not run: the release bars, and ``--record`` (runs/signoff.csv is written by
the first whole run that loads the final netlist).
