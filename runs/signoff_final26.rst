Sign-off runs final26 and final27 (the bound on a core reset within a cfg reset)
================================================================================

Commit 0a395ec changes documents and one comment of the bench. No RTL, no
flow input and no behaviour of the bench changed. The design, the flow and
the layouts are release 1.5's.

The sentence that changed
-------------------------

The interface specification's core_rst_n row said that no transfer reaches
the core while cfg_rst_n is low. Read from ``rtl/reset_synchronizer.sv``
and ``rtl/config_transfer.sv``, that is false for a core reset that ends
in the first cfg_clk cycles of a cfg reset:

* The cfg side's reset comes through the reset synchronizer, whose output
  rises on the second cfg_clk edge after cfg_rst_n falls. The cfg side
  thus runs on the first 2 edges: it can load a written configuration into
  the holding register and raise the request there, and a request that is
  high falls at the third edge at the latest.
* The core side's request synchronizer has no reset, and after a core
  reset a request that is still high counts as new, so the holding
  register is delivered, again if the core had taken it before its reset.
* A core that is out of its reset while the request is still high thus
  takes the transfer, recovers with that configuration and raises
  ``sample_ready`` during the cfg reset. The defaults follow once cfg_rst_n
  has risen, and are applied between records.

The row now gives the bound: a core reset that ends before the third
cfg_clk edge after the fall may take such a transfer, and one that ends
later keeps ``sample_ready`` low and CORE_READY clear until the default
configuration has arrived. The integration notes' reset section points to
the row. The verification plan's ``resets`` row, its planted-faults
section, the comment of the bench task ``core_reset_in_cfg_reset`` and the
README say that the bench's core reset starts 4 cfg_clk cycles after
cfg_rst_n falls, past the third edge. No run of the bench has a core reset
that ends before the third edge, and none was added; the verification
plan lists that.

Whole runs
----------

Two clean clones of commit 0a395ec ran ``make gds handoff`` from an empty
build folder (``GRADE=1500`` for the second, the flow on cores 0 to 5),
18 and 21 minutes, and then ``make signoff``, one after the other, 47 and
46 minutes. Neither ran with ``--record``: the record check held every
figure to the rows of runs final20 and final21.

=======  ========  ========  ============================================================  ======
run      grade     commit    verdict                                                       own
=======  ========  ========  ============================================================  ======
final26  1,400     0a395ec   SIGNOFF PASS greipaldin_eq: 30 passed, faults 1 of 1           9 of 9
final27  1,500     0a395ec   SIGNOFF PASS greipaldin_eq_1500: 30 passed, faults 1 of 1      9 of 9
=======  ========  ========  ============================================================  ======

Both layouts have release 1.5's cells: 106,955 cells and 15,456 um2 at
1,400 MHz, 108,921 and 15,567 um2 at 1,500 MHz (the ECO stage's log). The
figures lines are those of runs final20 and final21, record 16 of 16 in
each::

    1,400 MHz: synth_cells=91080 cell_area_um2=15456 wire_length_um=7.5027e+05 power_mw=264.35
               period_ns=0.714 setup_slack_ns=0.027624 hold_slack_ns=0.010014
    1,500 MHz: synth_cells=93117 cell_area_um2=15567 wire_length_um=7.5171e+05 power_mw=280.31
               period_ns=0.666 setup_slack_ns=0.015583 hold_slack_ns=0.010992

Bench (17 of 17 items), gate-level simulation (24 of 24), coverage,
mutants (the six survivors of the verification plan) and the fault check
(the core_ready fault caught by ``resets``) passed in each run.

Reports on the two layouts
--------------------------

``make path-classes``, ``make leakage`` and ``make clock-insertion`` ran
in the two clones after the flow (``make clock-insertion`` after each
sign-off run, on its parasitics). Their figures stand in the speed grades
document, which gave release 1.2's before. In short:

===========================================  ======================  ======================
figure                                       final26 (1,400 MHz)     final27 (1,500 MHz)
===========================================  ======================  ======================
tightest path class, flow's extraction       decision carry 18.5 ps  lanes 9.5 ps
macro reads, SRAM / register file            185.4 / 241.3 ps        159.3 / 207.6 ps
SLVT cells                                   16,898 (15.8%)          8,035 (7.4%)
leakage of the standard cells (mean, TT)     330.7 uW                189.9 uW
what the SLVT cells add over LVT             255.8 uW                117.0 uW
core_clk insertion, mean at SS / FF          342.7 / 200.6 ps        334.6 / 198.2 ps
clock trim: sinks left outside its window    0                       8
===========================================  ======================  ======================

Two findings, listed as open in the README:

* The 1,400 MHz grade's SLVT share rises from 6.8 to 15.8% in the timing
  repair at global route, whose first step resized 18,608 cells together
  (14,149 by threshold) and kept the result. In the 1,500 MHz grade the
  same step was taken back and the share went from 7.9 to 7.4%. A repair
  of failing paths alone was not tried.
* At 1,500 MHz the clock trim ran six rounds at the leaves and six a level
  above and left 8 sinks or gate registers of the buffer and histogram
  groups outside its window of 5 ps either side of the schedule, the worst
  6.7 ps off by the flow's extraction. Sign-off's parasitics put the worst
  group sink 7.4 ps off, under the 15 ps limit. By the trim's log the
  histogram group's sinks spread over 11.6 ps (-66.7 to -55.1 ps), more
  than the window's 10 ps, and the step above the leaves took the same
  leaf buffer in each of the last four rounds and left its one sink of
  the buffer group at -6.3 ps. Which histogram sinks lie at the ends of the
  spread, and why that sink did not move, was not traced. The trim's
  description in the skew schedule document now says that the stage can
  end so.

The earliest core_clk sinks
---------------------------

The tree stage keeps or adds the trunk's delay cells by its estimate of
the earliest unscheduled core_clk register, which must lie at least 10 ps
above the 320 ps bottom of the insertion window. The stage logs of the
two runs give the earliest arrival among the unscheduled sinks at each
step, at SS (not always the same register):

==============================================  =========  =========
step (stage log)                                1,400 MHz  1,500 MHz
==============================================  =========  =========
trunk decision, placement estimate (6_cts)      342.1 ps   333.5 ps
after the groups are built (6_cts)              343.0 ps   329.0 ps
after the tree stage's repair (6_cts)           331.8 ps   329.4 ps
routed, flow's extraction (9_clock_trim)        322.1 ps   322.7 ps
after the trim, flow's extraction               322.1 ps   322.8 ps
sign-off's parasitics (own clock check)         324.1 ps   321.8 ps
==============================================  =========  =========

The later steps take 18.0 and 11.7 ps off the estimate on which the rule
decides, more than its 10 ps margin. At 1,400 MHz the largest step is the
tree stage's repair (-11.2 ps), and in both grades the routed wires take
another 7 to 10 ps. Which registers are the earliest at each step, and
what the 1,400 MHz repair changed for them, was not traced. The window
check passes in both runs (4.1 and 1.8 ps above 320 ps).

Landing checks
--------------

A trial of ``.ci/run`` on a clean clone of 0a395ec with an empty HOME, on
cores 6 to 14 beside the 1,400 MHz flow: 16 of 16 steps in 39 min 1 s,
faults 1 of 1 in the function step.

A second trial on a clean clone of 2626b0b (documents and records only
since 0a395ec), on cores 0 to 14 alone: 16 of 16 steps in 33 min 51 s.
