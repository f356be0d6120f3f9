Whole sign-off runs final19 and final18 (release 1.4)
=====================================================

Release 1.4 repairs the configuration transfer and the status transfer.
Function, macros, outline, pins and the skew schedule's groups are release
1.3's. The RTL changed in commit ef0e995, the crossing settings in c99f2ac,
the documents in 83559f4 and the testbench in 0c1f638. Two flow changes
followed from the first whole runs: a second trunk delay cell where the
tree would start too early (b2f9480), and the 1,400 MHz grade's pins held
to the file that the 1,500 MHz grade already took (7810c8b). Run final19
(1,400 MHz) is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
commit 7810c8b from an empty build folder, and run final18 (1,500 MHz) is
``make signoff GRADE=1500 SIGNOFF_RECORD=--record`` on a clean clone of
commit b2f9480, the same way. The one change between the two commits
concerns the 1,400 MHz grade's pins, and the 1,500 MHz flow at 7810c8b
wrote the same final DEF as run final18 (sha256 3f3f5c2a...), so run final18 stands
for that commit.

The defects
-----------

A COMMAND write was acknowledged once the cfg side had loaded it into the
transfer, but the core side took a transfer that carried a command only
when record control had finished the command before it. A command could
therefore wait in the transfer, acknowledged, where record control did not
see it: a record stored after a HIST_START, ADAPT_RESTART or HIST_STOP was
acknowledged behind a running dump or a waiting restart started at once, as
if the command had not been written (cases a to c below). Configuration and
commands share one holding register, so every configuration written after
such a command, and the default configuration after a cfg reset, waited too,
and records ran with the old one. A COUNTER_CLEAR that waited behind a dump
cleared the records that ended after its acknowledge. A cfg reset while a
command waited dropped the request, but the core kept its ``pending`` flag
and read the holding register in every cycle, so it could take it on the
first core_clk edge after the cfg side reloaded it, without a hold check on
those paths. The status transfer's core side was held in reset for as long
as the core reset lasted, so no snapshot was taken and the registers kept
showing CORE_READY set and the old counts.

The fix, in ``rtl/config_transfer.sv``, ``rtl/record_control.sv`` and
``rtl/status_transfer.sv``:

- The core takes a transfer as soon as its synchronized request is high,
  unless the transfer carries a command and record control already holds
  one waiting command. The COMMAND write is acknowledged only once the core
  has taken the command, so an acknowledged command is always in record
  control.
- Record control queues one command behind the one that runs, and holds
  the next record while a start or restart that it has taken has not taken
  effect, and while a stop has not taken effect and counting runs.
- COUNTER_CLEAR zeroes RECORD_COUNT and DROPPED_COUNT as the core takes it.
  CMD_REJECTED is still cleared in command order.
- The core takes the holding register only while its synchronized request
  is high, and a request that falls first is dropped whole. The crossing's
  reason in ``signoff/greipaldin_eq_common.toml`` and the comment on its
  exceptions in ``constraints/func.sdc`` say so.
- The status transfer's core side is reset by the cfg reset through a
  synchronizer on core_clk, listed as a synchroniser crossing, and runs on
  through a core reset. Its 64-cycle guard went with the core reset.

The new bench run ``command_transfer`` has four parts, one for each group
of cases. Each failed on release 1.3's RTL (commit 9b2dd20) and passes on
release 1.4's (both at 0.714 ns):

======================  ==========================================================  ========
part                    first error on release 1.3                                  1.4
======================  ==========================================================  ========
waiting_commands        histogram dump beat 2 is 0...0, the model gives             pass
                        0...01 (case a; alone, case b: record 3 decision beat 4
                        is aef1f0d4, the model gives aef1e0d4; case c: the dump
                        counts record B)
config_behind_command   record 0 decision beat 0 is c2f741cb, the model gives       pass
                        87fa029f (alone, the COUNTER_CLEAR case reads
                        RECORD_COUNT 0 for 1)
cfg_reset_in_command    the core took the configuration holding register with       pass
                        the synchronized request low
status_in_core_reset    STATUS reads 0x21, 2,140 ns into the core reset, the        pass
                        model gives 0 in bits 0x3b
======================  ==========================================================  ========

The handshake checker that the third part needs reads names inside the
RTL, so only ``tb/run_bench.sh`` compiles it (``INTERNAL_CHECKS``). On
release 1.3 it also fails ``transfer_resets``, where a core reset cuts a
configuration transfer (core cycle 77) and the core delivers with its
synchronized request low. Sign-off's bench and the netlist simulations run
without it. Of its three conditions, a delivery with the synchronized
request low and a delivery within one core_clk period of a cfg-side load
both fired on release 1.3 (the second 0.351 ns after a load), and a
delivery on the very cfg_clk edge of a load never fired on either RTL, so
that condition has not been seen to fail.

Verdicts
--------

Run final19, the 1,400 MHz grade: **SIGNOFF PASS, 28 checks pass and none is open**. Excerpt::

    PASS  slack        42 of 42; setup_slack_ns=0.02008 (func, SS), hold_slack_ns=0.012496 (FF)
    PASS  bench        17 of 17 items passed
    PASS  crossings    12 of 12 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           VDD 1.6634 % (11.6 mV), VSS 1.5151 % (10.6 mV)
    PASS  power        266 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  mutants      28 of 30 caught; control 16 of 20 caught
    PASS  lock, design, coverage, gatesim, equiv, rtl, structure, lvs, parasitics, grid, macros, sdc, constrained, exceptions, corners, size, placement, goals
    SIGNOFF PASS greipaldin_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run final18, the 1,500 MHz grade: **SIGNOFF PASS, 28 checks pass and none is open**. Excerpt::

    PASS  slack        42 of 42; setup_slack_ns=0.018283 (func, SS), hold_slack_ns=0.012351 (FF)
    PASS  bench        17 of 17 items passed
    PASS  crossings    12 of 12 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           VDD 1.567 % (11 mV), VSS 1.6014 % (11.2 mV)
    PASS  power        280.6 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  mutants      28 of 30 caught; control 16 of 20 caught
    PASS  lock, design, coverage, gatesim, equiv, rtl, structure, lvs, parasitics, grid, macros, sdc, constrained, exceptions, corners, size, placement, goals
    SIGNOFF PASS greipaldin_eq_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks, 9 of 9 in each run::

    final19
    PASS clock-schedule: PASS clock_schedule: mean core_clk insertion 345.1 ps, every limit and group met
    PASS hold-buffers: PASS hold_buffers: 4.38% of the cell area in hold buffers, limit 7%
    PASS slvt-share: PASS slvt_share: 16.4% of the cells are SLVT, limit 32%
    PASS start-utilization: PASS start_utilization: 63.0% of the L at the floorplan, target 63% within 1 point
    PASS clock-slew, notch-wires, scan-shift, reset-x, reset-x-netlist

    final18
    PASS clock-schedule: PASS clock_schedule: mean core_clk insertion 343.4 ps, every limit and group met
    PASS hold-buffers: PASS hold_buffers: 3.86% of the cell area in hold buffers, limit 7%
    PASS slvt-share: PASS slvt_share: 7.7% of the cells are SLVT, limit 32%
    PASS start-utilization: PASS start_utilization: 63.4% of the L at the floorplan, target 63% within 1 point
    PASS clock-slew, notch-wires, scan-shift, reset-x, reset-x-netlist

The clock script's report (SS, nominal, sign-off's parasitics)::

    final19 (1,400 MHz)
    domain             sinks   min_ps   max_ps  mean_ps  skew_ps
    core_clk           15324    338.7    357.9    345.1     19.1
    host_clk             832    346.6    356.8    349.8     10.1
    cfg_clk              550    345.2    348.9    347.2      3.8

    group              sinks   planned  measured worst_off     limit
    buffer                16     -60.0     -54.1      +9.6        15
    histogram             32     -60.0     -58.1      +5.5        15
    decision carry         8     +40.0     +39.7      -0.4        15

    final18 (1,500 MHz)
    domain             sinks   min_ps   max_ps  mean_ps  skew_ps
    core_clk           15324    334.3    352.7    343.4     18.4
    host_clk             832    341.2    351.0    345.3      9.9
    cfg_clk              550    337.1    341.1    339.1      4.1

    group              sinks   planned  measured worst_off     limit
    buffer                16     -60.0     -52.9     +11.3        15
    histogram             32     -60.0     -59.9      +5.9        15
    decision carry         8     +40.0     +40.8      +0.9        15

Before and after
----------------

===========================================  =================  =================  =================  =================
figure                                       1.3, final14       1.4, final19       1.3, final15       1.4, final18
===========================================  =================  =================  =================  =================
grade                                        1,400 MHz          1,400 MHz          1,500 MHz          1,500 MHz
setup slack, func, SS                        +46.7 ps           +20.1 ps           +20.9 ps           +18.3 ps
hold slack, FF                               +12.4 ps           +12.5 ps           +12.2 ps           +12.4 ps
core_clk insertion, SS                       330.3 to 350.1 ps  338.7 to 357.9 ps  330.5 to 349.9 ps  334.3 to 352.7 ps
core_clk mean, skew                          338.9, 19.9 ps     345.1, 19.1 ps     338.5, 19.5 ps     343.4, 18.4 ps
groups worst off (buffer, histogram, carry)  10.5, 8.6, 0.3 ps  9.6, 5.5, 0.4 ps   6.6, 8.0, 1.1 ps   11.3, 5.9, 0.9 ps
worst clock-path slew, SS / FF               78.3 / 67.0 ps     74.7 / 67.2 ps     74.9 / 67.5 ps     75.0 / 67.5 ps
static drop, VDD / VSS                       1.28% / 1.53%      1.66% / 1.52%      1.43% / 1.61%      1.57% / 1.60%
power at the workload, TT                    267.0 mW           266.0 mW           283.7 mW           280.6 mW
hold buffers                                 4.19%              4.38%              3.98%              3.86%
SLVT share                                   19.9%              16.4%              17.9%              7.7%
synthesized cells                            91,708             91,392             93,114             93,387
cells, routed, with spares                   109,028            108,889            109,151            108,913
cell area with spares                        15,706 um2         15,683 um2         15,693 um2         15,565 um2
wire length                                  751,916 um         772,593 um         780,241 um         742,224 um
mutants caught (all, control)                28/30, 15/20       28/30, 16/20       28/30, 15/20       28/30, 16/20
===========================================  =================  =================  =================  =================

The worst setup path of run final19 runs from record control's
``reading`` register through a hold buffer of 130 ps to the clock enable
of a sample buffer macro, whose buffer group takes its clock 60 ps early;
that path class was among the worst in earlier releases too. The
1,400 MHz setup slack fell from +46.7 to +20.1 ps with the new placement,
and we did not trace further why this placement left that path tighter.
The 1,400 MHz VDD worst moved to a buffer group leaf at (271.3, 56.4) um,
1.66% (11.6 mV), as in release 1.2's 1,400 MHz grade. Its wire length rose
by 2.8% and the 1,500 MHz grade's fell by 4.9%; neither was traced. The
drop maps were redrawn.

Two flow changes on the way
---------------------------

Run final17 (1,500 MHz, commit 0c1f638) gave SIGNOFF PASS with 28 checks,
but our clock script failed it: 287 of the 15,324 unscheduled core_clk
sinks arrived before 320 ps at SS (316.2 to 334.3 ps, mean 325.3 ps).
The tree stage had estimated 325.9 to 335.7 ps with its trunk delay cell,
so its placement estimate read the tree's early end 9.7 ps late (5.4 ps in
run final16 at 1,400 MHz, 331.3 against 325.9 ps). Release 1.3's
1,500 MHz tree read 330.5 to 349.9 ps on another placement. The tree
stage now puts a second delay cell in series where the earliest register
stands less than 10 ps above 320 ps with the first, as long as the latest
stays 18 ps under 380 ps (commit b2f9480). In run final18 the stage read
342.7 to 352.6 ps with both cells, and sign-off's parasitics 334.3 to
352.7 ps.

Run final16 (1,400 MHz, commit 0c1f638) gave SIGNOFF PASS and our own
checks 9 of 9, but its floorplan had placed the signal pins afresh from the
changed netlist, since only the other grades took the pin file: the
register port, readout and scan pins moved by up to 4 um, and some changed
layer. A chip that holds release 1.3's views would have had to route to
them again, and ``make check_pins`` in the landing checks would have failed
against ``flow/pins_1400.tcl``. Every grade now takes the frozen outline and
that pin file (commit 7810c8b), so the pins of both grades are those of
releases 1.2 and 1.3. In run final19 the tree stage read 346.7 to 356.9 ps
with one delay cell, so it took no second cell, and sign-off's parasitics
read 338.7 to 357.9 ps.

Runs
----

========  ===========  =========================================  =============================================
run       grade        commit, how                                result
========  ===========  =========================================  =============================================
t16       1,400 MHz    c99f2ac, ``make signoff`` in a clone       SIGNOFF FAIL, 27 pass: only the record check,
                       without the locked limits beside it        against release 1.3's rows (wire length
                                                                  781,915 um against 751,916 within 15,000;
                                                                  excepted endpoints 7,108 against 7,105);
                                                                  lock not applicable there; bench without
                                                                  ``command_transfer``
final16   1,400 MHz    0c1f638, whole, ``--record``               SIGNOFF PASS, 28; own 9 of 9; setup +45.4,
                                                                  hold +13.9 ps; the same layout as t16; pins
                                                                  moved (above); DRC seed 2 passed
final17   1,500 MHz    0c1f638, whole, ``--record``               SIGNOFF PASS, 28; own 8 of 9: clock schedule,
                                                                  core_clk from 316.2 ps; setup +13.4, hold
                                                                  +11.6 ps
final18   1,500 MHz    b2f9480, whole, ``--record``               SIGNOFF PASS, 28; own 9 of 9
final19   1,400 MHz    7810c8b, whole, ``--record``               SIGNOFF PASS, 28; own 9 of 9
(flow)    1,500 MHz    7810c8b, ``make gds``                      final DEF byte-identical to run final18's
                                                                  (sha256 3f3f5c2a...)
========  ===========  =========================================  =============================================

Not run, and open
-----------------

- ``make leakage`` and ``make path-classes`` were not run on release 1.4.
- DRC is sampled (114 of 570 windows a draw). The second draw
  (``--seed 2``) passed on the layouts of runs final19 and final18 (and of
  run final16).
- ``signoff run --release`` passed on both builds (29 checks each, record
  16 of 16; runs/release_final19.rst).
- The ``command_transfer`` checker's condition for a delivery on the very
  cfg_clk edge of a load has not been seen to fail.
- The 16-cycle DROPPED_COUNT window after a core reset is the RTL's; the
  interface specification now gives 17 core_clk cycles, because a slip of
  the reset synchronizer's release by one edge can stretch it to 16.2
  cycles (derived from the RTL, not simulated with metastability).
- The macros' views are typical only, so macro timing and power are
  estimates.
