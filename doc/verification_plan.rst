Greipaldin-EQ verification plan
===============================

The block is verified by one self-checking top-level testbench, written from
the specification and the interface specification apart from the RTL. A bit-
exact reference model of the specification predicts every decision, every
readout beat, every histogram bin and every register read, and the testbench
compares them as they leave the block. An AXI4-Stream checker on the readout
and a four-phase checker on the register port watch the protocols all the
time. A run fails on the first mismatch, on a protocol violation, on an
unknown value on a control output and on its watchdog.

The bench's own script also arms a checker on the configuration transfer.
It fails a run when the core takes the holding register while its
synchronized request is low, or within one core_clk period of a load on
the cfg side. Such a capture can mix old and new bits in silicon but shows
nothing at the ports of a simulation without delays. It also fails a run
when record control is handed the command of one COMMAND write twice. The
handovers are counted from the write's request to the next COMMAND write,
because a repeat can come just after ``reg_ack``. The checker reads names
inside the RTL, so it is compiled only with ``INTERNAL_CHECKS`` defined and
is left out of the netlist simulations.

The sample source is a model of the acquisition memory controller. It
sends records of PAM4 symbols through a simple channel, and after a core
reset it abandons its record and starts again at beat 0, as the interface
specification requires of the controller.

Runs
----

Each run is selected by name and takes a seed. The review items are those
of the Greipaldin-EQ design review. Sign-off takes at most twelve runs, so
``command_transfer`` runs six parts in turn, and each part can also be
selected alone by its own name (``waiting_commands``,
``config_behind_command``, ``cfg_reset_in_command``,
``status_in_core_reset``, ``reset_default_behind_command`` and
``core_reset_in_command``).

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - what it checks
     - review items
   * - ``workload``
     - Back-to-back records with adaptation and counting on and
       ``readout_tready`` high, then a stop and a dump. It reports the
       figure ``cycles_per_record``, which must not exceed 512, and gives
       the switching activity for the power analysis.
     - R8
   * - ``backpressure``
     - Random ``readout_tready``, a dump between groups of records, and
       record readout switched off for one record. No beat is lost,
       repeated or reordered.
     - R8
   * - ``registers``
     - Reset values, read-back of every RW register, unlisted addresses,
       writes to RO registers, a record with programmed values, and a
       register access in the first cycle after each reset.
     -
   * - ``resets``
     - Each reset alone in mid-traffic at its minimum length, then all three
       together. The configuration in the core must equal the register file
       after every reset, and records must stay aligned after a core reset.
       Last, a core reset starts 4 cfg_clk cycles after ``cfg_rst_n``
       falls and ends while it is held low for 20 cfg_clk cycles, with a
       record waiting to be sent: ``sample_ready`` must be low on every
       core_clk edge until ``cfg_rst_n`` rises, and the record must then go
       through with the default configuration. No run has a core reset
       that ends before the third cfg_clk edge of a cfg reset, where the
       core may take a transfer that the cfg side started on its first 2
       edges (interface specification, Resets).
     - S2, S3, S4
   * - ``random_start``
     - The block starts from random register contents, is reset at the
       minimum length, and then runs ordinary traffic.
     -
   * - ``transfer_resets``
     - A reset of the receiving side in each cycle of a configuration
       transfer, of a status transfer and of a readout FIFO pointer
       transfer, each followed by a transfer that must complete.
     - R3
   * - ``readout_resets``
     - A core reset and a host reset alone, each in mid-packet with
       ``readout_tready`` held low. Cut packets end with filler beats and
       ``readout_tlast``, and dropped packets are counted.
     - R4
   * - ``histogram_forwarding``
     - Records built so that two bins of one word are counted at every
       spacing from 0 to 5 cycles, on the same and on another level.
     - R1
   * - ``wide_values``
     - Gains that drive the slicer input beyond the 8-bit range, checked in
       the readout and in the histogram bins.
     - R2
   * - ``idle_commands``
     - Stop, dump, clear and start after the sample input has gone idle,
       written back to back and as one write, and a clear written while a
       dump is stalled by ``readout_tready``. At the end the settled status
       is read at three consecutive core_clk phases of the status snapshot,
       idle and then with a start waiting for a record, and every read must
       equal the model (see Mutant 25 at 1,500 MHz below).
     - R5, S1
   * - ``reset_overlap``
     - Core and host resets that overlap in either order at their minimum
       lengths, and pairs 20 ns and 300 ns apart, each with a dump in flight
       and a record packet waiting. DROPPED_COUNT must follow the interface
       specification (see Overlapping resets below).
     -
   * - ``command_transfer``
     - Records that arrive while acknowledged commands wait behind a
       running or stalled dump, or behind a restart that waits for the
       previous record to drain, must count and adapt as if the commands had
       taken effect at once. A CTLE write and a COUNTER_CLEAR written behind
       a stalled dump must reach the next record. A cfg reset cuts a
       COMMAND write that waits for ``reg_ack`` behind a stalled dump, and
       the status read 2 us into a 4 us core reset must show CORE_READY
       clear and RECORD_COUNT zero. After a cfg reset with a clear waiting
       behind a stalled dump, a COMMAND write requested on each of the seven
       cfg_clk edges from the rise of ``cfg_rst_n`` on waits for
       ``reg_ack``, and the record stored meanwhile must be processed with
       the default configuration. A core reset of 4, 8 and 12 core_clk
       cycles is swept in 2.5 ns steps from 20 to 70 ns after ``reg_req``
       of a HIST_DUMP write rises. Each write must give one dump packet at most,
       with the counts from before the reset or the cleared ones.
     - S1, S2

Every run must pass on the RTL and on the synthesized and routed netlists.
Test inputs that the project writes are kept in tests/cases/.

Other checks
------------

Some review items are covered outside the testbench. The scan shift
simulation shifts through every chain and toggles the functional inputs
while shifting, and the shift-mode timing run shows that no hold buffers
sit on the paths between domains (R6). A short four-state simulation shows
that no control output is unknown after reset. The flow covers R7 to R10
and S5, as the design review lists. None of these is built yet.

Coverage and mutants
--------------------

From RTL freeze on, line and branch coverage of the RTL over all runs must
be at least 90% each. Mutants are run from the first landing whose
testbench passes. A mutant that survives gets a better test, not a waiver.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The mutant check of sign-off 1.6d, run with its default seed on the twelve
runs above, catches 28 of the 30 mutants drawn over the whole design and
16 of the 20 drawn in control logic at both core_clk periods (runs final20
and final21). The bars are 26 and 14. None of the six survivors can be
caught by a testbench that judges the ports against the specification.
Four of them change no port in any cycle as long as every reset keeps the
minimum length of the interface specification, and two change
``decision_data`` only while ``decision_valid`` is low. We therefore added
no run for them and give the reason for each below.

======  ============================  ============================================  =================================
number  place                         change                                        outcome at the ports
======  ============================  ============================================  =================================
1       rtl/readout_fifo.sv:231       ``host_settle`` loses the host reset          none within the reset rules
26      rtl/histogram_updater.sv:101  ``b_read`` of updater 1 loses the core reset  none
100     rtl/equalizer_lane.sv:57      the clock gate of lane 0 is always enabled    ``decision_data`` while not valid
105     rtl/readout_stream.sv:125     ``skid_report[0]`` reads as 1 for             none
                                      ``output_report``
106     rtl/equalizer_lane.sv:51      ``busy`` of lane 9 loses the core reset       ``decision_data`` while not valid
109     rtl/record_control.sv:526     ``record_return`` is no longer cleared by     none
                                      a reset or a FIFO flush
======  ============================  ============================================  =================================

Mutant 1. The settle counter of the host side runs only in the four host_clk
cycles after the core has acknowledged a host flush. Without its reset it
can start once more on the first edge of a host reset, and from any value
it is back at zero within five edges, where it stays because the acknowledge
synchronizer that would start it again is cleared by the same reset. A pulse
of 4 host_clk cycles on ``host_rst_n`` holds the synchronized reset high for
six edges, so the counter is zero at every release, as in the design. The
only register it drives, ``host_request``, keeps its own reset. Only a reset
shorter than the minimum could show the difference.

Mutant 26. ``b_read`` does nothing but load the word read from the macro
into the increment stage. Every use of that word, an update in the increment
stage or a dump read at its fixed latency, follows a cycle with ``b_read``
high, so it is always loaded afresh. Without its reset, ``b_read`` takes
``a_valid`` or ``read_enable``, which are both low from the first edge of a
core reset, so it is low from the second edge on and equal to the design's
at the release.

Mutants 100 and 106. Both make a lane's clock run in cycles where the design
stops it, lane 0 always and lane 9 for up to nine cycles after a core reset.
A lane is a pipeline without feedback, so the values that a block meets at
each stage depend only on its own inputs, and the extra edges move only
values that no block uses. The one port that changes is ``decision_data``
in cycles with ``decision_valid`` low, where the resolver passes on the maps
of an idle lane. The specification (Decision output) defines
``decision_data`` only in valid beats, and the design does not hold it in
the other cycles either, so the testbench has no value to expect there.

Mutant 105. ``output_report`` matters only on a beat with ``readout_tlast``
high, where it decides whether the core counts the packet as delivered.
Every packet has 256 or 512 beats, filler beats included, and the skid
buffer starts at entry 0 with the first beat of a packet after a host reset.
A core reset does not move it, because the filler beats complete the cut
packet. The last beat of a packet therefore always passes through entry 1,
and the report of entry 0 never reaches the delivered count.

Mutant 109. ``record_return`` carries each record read for the three cycles
of the output buffer's latency. A core reset lasts at least six core_clk
edges and a FIFO flush for a host reset at least three, and during either
``fifo_write_enable`` is held low and no new record read is issued. A read
still in flight when one of them begins has therefore left the line before
the write enable is free again, and the data register that it may still
load is written afresh before the next FIFO write.

Mutant 25 at 1,500 MHz. The change sets bit 2 of the command step's next
value whenever the idle step takes no command, so an idle block walks IDLE,
CLEAR_START, CLEAR and back without clearing anything. HIST_BUSY in the
status register is then high in two of every three core_clk cycles. At
0.714 ns the bench caught it with ``wide_values`` (seed 9), but at the
1,500 MHz grade's 0.666 ns it survived (run final12 and the release run on
its build, 27 of 30 caught). Run final10 gave the same verdict, but its
notes were lost with its machine and were not read for this.

The status snapshots show the fault at both periods. The status transfer
loads its holding register on the third core_clk edge after the cfg side
drops its acknowledge, and one handshake takes exactly six cfg_clk cycles,
so a snapshot is taken every 60 ns. That is 84.034 core_clk cycles at
0.714 ns and 90.090 at 0.666 ns. Both are close to a multiple of three, so
successive snapshots creep through the three-cycle walk, by 0.034 and
0.090 of a cycle each. They stay in the two busy cycles for about 3.6 us
at 0.714 ns but only 1.3 us at 0.666 ns. The bench's status check reads
the status registers until they agree with the model, for up to 3 us,
because a snapshot may be 2 us old. At 0.666 ns the idle cycle always comes round
within that time and the late match is taken. At 0.714 ns a check that
starts early in the busy cycles sees 0x24 for more than 3 us and fails.
We traced a copy of the RTL with the change written by hand in
``wide_values``:

=========  ================================================  ==========
period     last status check                                 verdict
=========  ================================================  ==========
0.714 ns   every snapshot from 6.27 us to 9.45 us is busy,    fail
           eight reads of 0x24, error at 9.447 us, first
           idle snapshot at 9.449 us
0.666 ns   three reads of 0x24, then 0x20 at 7.20 us,        pass
           1.2 us after the check began
=========  ================================================  ==========

An earlier version of this plan said that every status read at 0.666 ns
gave the model's value, and took the cfg_clk period of 15.015 core_clk
periods for the likely cause. Both were wrong. That ratio does not hold the
snapshots in one phase (they move faster at 0.666 ns than at 0.714 ns), and
host_clk plays no part in the status path. The miss lies in the retry of
the status check, which hides a status bit that is wrong in only some core
cycles whenever the snapshots pass through those cycles within 3 us.

``idle_commands`` now ends with a check that no clock ratio can hide. The
block is left idle, and then with a start waiting for a record. In each
state the bench reads the status until it agrees with the model, then
locks cfg_clk to core_clk at 18 core cycles a period and waits 2 us, so
that no older snapshot remains. Because 18 is a multiple of three, every
snapshot now falls in the same cycle of any three-cycle pattern. The bench
then slips cfg_clk by one core cycle at each of three steps, reads the
status registers for 2 us after each slip, and fails on any read that
differs from the model. Elsewhere cfg_clk runs free at 10 ns as before.
At each core_clk period tried, from 0.500 to 1.000 ns, the hand-made copy
fails the new check and the RTL passes ``idle_commands``.

Runs m25-1400 and m25-1500 of the mutant check (sign-off 1.6d, with
``--only lock,design,bench,mutants,coverage`` and the default seed, on the
eleven runs above) give these results:

==========  ========  ================  ================  ===========================  ================
run         period    all mutants       control logic     mutant 25                    lines, branches
==========  ========  ================  ================  ===========================  ================
final12     0.666 ns  27 of 30 (90%)    15 of 20 (75%)    survived                     not compared
m25-1500    0.666 ns  28 of 30 (93.3%)  15 of 20 (75%)    caught by ``idle_commands``  100%, 99.26%
m25-1400    0.714 ns  28 of 30 (93.3%)  15 of 20 (75%)    caught by ``workload``       100%, 99.51%
==========  ========  ================  ================  ===========================  ================

The survivors of both runs were the six in the table above, under the
numbers of that RTL, and a seventh in the status transfer's reset guard,
which went with the guard when the status transfer stopped resetting on a
core reset.

Overlapping resets. While these mutants were studied, a random sequence of
core and host resets (5 seeds, 40 to 80 resets each) disagreed with a model
of DROPPED_COUNT after resets that overlap. The directed run
``reset_overlap`` then drove the two reset pins off the clock edges in every
order: host reset around a core reset and the reverse, both at minimum
length with the second starting in each cycle of the first, and resets
20 ns and 300 ns apart, each with a dump in flight and a packet waiting in
the FIFO. On the frozen RTL every overlapping case cleared the count, as
the interface specification says, but a host reset that started 20 ns
after ``core_rst_n`` rose cleared it too. The design cleared the count on
any host reset that reached the core before CORE_READY, which can be long
after the core reset (500 ns with cfg_rst_n held low). The RTL now clears
it only within 16 core_clk cycles after the core's own reset, which covers
the synchronizers' latency for pins that overlap by a fraction of a cycle,
and the interface specification gives that tolerance. The run passes on
the changed RTL.

Planted faults
~~~~~~~~~~~~~~

Besides the draw of the mutant check, sign-off's fault check plants the
project's own faults, each a patch in ``tests/cases/faults/`` listed in
``signoff/greipaldin_eq_common.toml``, in a copy of the project, and fails
unless the named bench run fails there while it passes here. The landing
checks run it too. Each row gives the runs on a copy of the RTL with the
fault: the bench without the part that now catches it, and the bench with
it.

==========================  ===========================================  ==========================================
place (patch)               change                                       runs on the copy
==========================  ===========================================  ==========================================
rtl/record_control.sv:241   ``status_core_ready`` is set on every        bench without the part: 12 of 12 passed;
(core_ready_before_config)  core_clk edge without ``config_apply``       with it: ``resets`` fails, at 0.714 ns
                            instead of with it                           and at 0.666 ns
==========================  ===========================================  ==========================================

The record_control.sv fault sets CORE_READY on the first core_clk edge
after a core reset, before any configuration has arrived. Its effects at
the ports are that ``sample_ready`` rises, and that CORE_READY may read as
set, before the configuration transfer has delivered. Where cfg_clk runs
and the cfg side is out of reset, the configuration arrives a few cfg_clk
cycles after the release (read from the RTL, not measured), while storing a
record takes at least 512 core_clk cycles (366 ns at 0.714 ns), so the
first record still starts after the configuration has been applied. The LMS
state is loaded from that configuration as well, because the core reset has
already set the reload, which the first record clears. A cfg reset held
across a core reset for longer than a record takes to store would also let
that record through with the core's old configuration. Every run of the
bench without the part passed on the copy. The last part of ``resets``
holds ``cfg_rst_n`` low across a core reset that starts 4 cfg_clk cycles
after its fall, past the third cfg_clk edge from which no configuration can
arrive, and requires ``sample_ready`` low on every core_clk edge until
``cfg_rst_n`` rises (interface specification, Resets). On the copy
``sample_ready`` was high on 271 of the 275 edges at 0.714 ns and on 291
of 295 at 0.666 ns. On the RTL it was low on all of them and rose 85.0 ns
(0.714 ns) and 84.6 ns (0.666 ns) after ``cfg_rst_n``.
