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

The sample source is a model of the acquisition memory controller. It
sends records of PAM4 symbols through a simple channel, and after a core
reset it abandons its record and starts again at beat 0, as the interface
specification requires of the controller.

Runs
----

Each run is selected by name and takes a seed. The review items are those
of the Greipaldin-EQ design review.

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
       dump is stalled by ``readout_tready``.
     - R5, S1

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
