Sign-off runs final22 to final25 (the core_ready fault, after release 1.5)
==========================================================================

A one-line fault in ``rtl/record_control.sv``, line 241, passed every run
of the bench and every landing check on commit af8dd0b::

    old: if (config_apply) status_core_ready <= 1'b1;
    new: if (!(config_apply)) status_core_ready <= 1'b1;

No RTL changed for it. Commit 1e0fee5 adds the missing test to the bench,
and commit 67e9b9a makes sign-off plant the fault in every run of its fault
check. The design, the flow and the layouts are release 1.5's.

What the fault does
-------------------

With the change, ``status_core_ready`` rises on the first core_clk edge
after a core reset, before any configuration has arrived, so
``sample_ready`` rises early and CORE_READY may read as set. The interface
specification (Resets, core_rst_n) requires ``sample_ready`` low until the
configuration has arrived. Where cfg_clk runs and the cfg side is out of
reset, the configuration arrives a few cfg_clk cycles after the release
(read from the RTL, not measured), long before a record of 512 beats is
stored, and the LMS reload is already pending from the core reset. A cfg
reset held across a core reset for longer than a record takes to store
would also let that record through with the core's old configuration; no
run of the bench held one so long, and every run passed. No run reads
STATUS in the few cfg_clk cycles after a core reset either, where
CORE_READY would read as set too early. Both stay untested.

The test
--------

The bench run ``resets`` ends with a new part: ``cfg_rst_n`` falls, and
four cfg_clk cycles later an aligned core reset of 4 core_clk cycles
starts and ends while ``cfg_rst_n`` stays low for 20 cfg_clk cycles in
all, with a record waiting to be sent. No configuration can reach the core
in that time, and the part fails on any core_clk edge of the hold with
``sample_ready`` high. The record then goes through with the default
configuration. The interface specification's core_rst_n row then stated
that no transfer reaches the core while cfg_rst_n is low; commit 0a395ec
adds the bound that this needs (runs/signoff_final26.rst).

Runs of the bench in Verilator, on the RTL and on a copy with the fault
(``tests/cases/faults/core_ready_before_config.patch``):

=====================  ===========  ==============================================================
RTL                    bench        result
=====================  ===========  ==============================================================
with the fault         af8dd0b      12 of 12 runs passed (0.714 ns)
with the fault         1e0fee5      11 of 12: ``resets`` fails, ``sample_ready`` high on 271 of
                                    275 core_clk edges of the hold; at 0.666 ns on 291 of 295
as committed           1e0fee5      12 of 12 (0.714 ns); ``resets`` also at 0.666 ns.
                                    ``sample_ready`` rises 85.0 ns (0.714 ns) and 84.6 ns
                                    (0.666 ns) after ``cfg_rst_n``
=====================  ===========  ==============================================================

Sign-off's fault check
----------------------

``signoff/greipaldin_eq_common.toml`` lists the patch as a fault that the
bench item ``run/test=resets,seed=4`` must catch, so both grades' sign-off
runs plant it, and ``make function`` and the landing checks run the faults
check with the other function checks. Run faults_try (``--only
lock,bench,faults`` at 0.714 ns, on 1e0fee5 with that change) passed,
faults 1 of 1::

    caught by bench:run/test=resets,seed=4: BENCH FAIL: 1 errors, first:
    sample_ready was high on 271 of 275 core_clk edges while cfg_rst_n held
    the configuration back

Whole runs
----------

Two clean clones of commit af8dd0b ran ``make gds handoff`` from an empty
build folder, one for each grade. Both then moved to commit 1e0fee5, whose
flow inputs are the same, and ran ``make signoff`` (``GRADE=1500`` for the
second): runs final22 (1,400 MHz) and final23 (1,500 MHz). Runs final24
and final25 are ``make signoff`` in the same clones after they moved to
commit 67e9b9a. In all four the flow stages found their inputs unchanged
and did not rerun. None ran with ``--record``: the record check held
every figure to the rows of runs final20 and final21.

=======  ========  ========  ============================================================  ======
run      grade     commit    verdict                                                       own
=======  ========  ========  ============================================================  ======
final22  1,400     1e0fee5   SIGNOFF PASS greipaldin_eq: 29 passed (faults not              9 of 9
                             applicable)
final23  1,500     1e0fee5   SIGNOFF PASS greipaldin_eq_1500: 29 passed (faults not         9 of 9
                             applicable)
final24  1,400     67e9b9a   SIGNOFF PASS greipaldin_eq: 30 passed, faults 1 of 1           9 of 9
final25  1,500     67e9b9a   SIGNOFF PASS greipaldin_eq_1500: 30 passed, faults 1 of 1      9 of 9
=======  ========  ========  ============================================================  ======

The figures of all four runs equal those of final20 (1,400 MHz) and
final21 (1,500 MHz), record 16 of 16 in each. The figures lines of runs
final22 and final24, and of final23 and final25, are the same::

    1,400 MHz: synth_cells=91080 cell_area_um2=15456 wire_length_um=7.5027e+05 power_mw=264.35
               period_ns=0.714 setup_slack_ns=0.027624 hold_slack_ns=0.010014
    1,500 MHz: synth_cells=93117 cell_area_um2=15567 wire_length_um=7.5171e+05 power_mw=280.31
               period_ns=0.666 setup_slack_ns=0.015583 hold_slack_ns=0.010992

Bench, gate-level simulation (24 of 24, the synthesized and the final
netlist), coverage (lines 100%, branches 99.51%) and mutants (28 of 30,
16 of 20 in control logic, the six survivors of the verification plan)
passed in each run. In final24 and final25 the fault check caught the
planted fault with ``resets``: ``sample_ready`` high on 271 of 275
core_clk edges of the hold at 0.714 ns, and on 291 of 295 at 0.666 ns.

Landing checks
--------------

Trials of ``.ci/run`` on clean clones with an empty HOME: 1e0fee5, 16 of
16 steps in 37 min 39 s; 67e9b9a, 16 of 16 in 36 min 49 s, with faults
1 of 1 in the function step.
