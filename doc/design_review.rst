Greipaldin-EQ design review
===========================

The plan was reviewed by reading, against the requirements, before design
work began, and each finding below was shown with a case that fails. R1 to
R10 come from that review. S1 to S5 come from a second review of the fixed
plan, also by reading. Nothing was run for either. Every fix went into the
specification, the interface specification or the floorplan, and no target
was relaxed. The bench runs that cover them are specified in the
verification plan. Every bench run named in the last column passes in
sign-off's bench check of runs final20 and final21, the signing runs of
release 1.5 (1,400 and 1,500 MHz), and the flow and sign-off figures there
are from run final20 unless they name another run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Bins 164 and 165 share word 82. Updater 0 reads bin 164 in the cycle
       in which the update of bin 165 writes word 82, the macro returns an
       unknown word, and a compare by bin finds no match, so the unknown
       count is incremented and written back. With a few bins of noise this
       hits about 1 to 2% of updates.
     - high
     - Updates in flight are compared by level and word (bin / 2). The
       newest copy of the whole 64-bit word is forwarded, and whole words
       are written back.
     - ``histogram_forwarding``
   * - R2
     - A 10-bit slicer input for 16 symbols is 160 bits a cycle and 81,920
       bits a record, but an output buffer half holds 65,536 bits, and no
       rule said which bits were lost.
     - medium
     - The output buffer and the histograms both take the stored input
       ``s = sat_8(z)``, with symbol 32r + j in byte j of readout word r.
     - ``wide_values``
   * - R3
     - The cfg side raises the request, the core acknowledges, and the core
       is reset alone before the cfg side sees the acknowledge. The core never sees the
       request low again and ignores it, so every later configuration write
       is lost. A cfg reset alone stops the status transfer in the same way.
     - high
     - After its own reset a receiver treats a request that is still high
       as new. Delivering the unchanged holding register twice is harmless.
     - ``transfer_resets``
   * - R4
     - The host is at beat 100 of a record with tready low when a core
       reset also clears the host's read pointer. The empty flag and read
       mux change under the running host logic, so tvalid falls before its
       beat moves, or the record runs on into the next packet. A host reset
       does the same to the core side.
     - high
     - Each pointer is reset by its own domain only. The other side sees
       the reset as a synchronized level and acknowledges it before the
       pointer moves. A packet open at a core reset is completed with
       filler beats and tlast, a host reset drops the packet and counts it,
       and the FIFO is empty on both sides before the core writes again.
     - ``readout_resets``
   * - R5
     - After the last record the sample input is idle. A stop then waits
       for a record start that never comes, a dump is rejected, and the
       histograms can only be read after a dummy record.
     - medium
     - A stop takes effect at the end of the current record, or at once
       when no record is in the pipeline, and STATUS shows it. No command
       waits for a record start.
     - ``idle_commands``
   * - R6
     - The kit's scan flip-flop checks setup and hold on D in every mode.
       With one scan_clk on all three clock pins, every path between
       domains is a same-clock path in shift, and a cfg bit into a core
       register needs about 250 ps of hold delay, on about 200 endpoints.
     - medium
     - In shift, these paths are cut by false paths to the receiving
       registers' D pins only, with the reason written beside them
       (``scan_enable`` selects the scan input of every flip-flop, and no
       chain crosses a domain). A scan clock for
       each pin was not taken, because shift mode has one scan_clk.
     - Sign-off's slack and exceptions checks in shift mode (every
       exception matches paths, hold met at FF) and the scan shift
       simulation (``make scan-shift``), which toggles the functional
       inputs while shifting. Both pass in runs final20 and final21.
   * - R7
     - The lanes hold about 60,000 cells (about 9,000 um2). Under the
       sample buffer row and beside an output buffer at the west end of the
       long arm they had 12,000 to 13,400 um2, which is 70 to 77% before
       scan, trees and repair add 8 to 24%.
     - high
     - The output buffer moves to the north edge of the west arm, the
       histogram arrays sit next to the lanes that feed them, and every
       region stays under about 60% cell density at placement.
     - The first placement's regional density report in runs/ (58.5% of
       the lanes' free area, about 67% of row area). Run final9 ended global
       route with 55 overflows (24 over a register file in the west arm,
       12 at the notch corner, the rest single gcells in the long arm),
       and runs final20 and final21, with the spare cells in, end
       detailed route with no marker (runs/signoff_final20.rst).
   * - R8
     - Acting on the previous cycle's tready sends a beat twice or loses
       one. Waiting for a registered tready moves one beat every two host
       cycles, so the 256 beats of a record take 512 ns against 366 ns of
       core time.
     - high
     - ``readout_tready`` enables the output register stage (about 260
       flip-flops) in the same cycle, and a skid buffer behind it keeps tready from going
       deeper. The fan-out tree gets about 350 ps of the 420 ps left at SS.
     - ``backpressure`` (protocol checker, random tready), ``workload``
       (cycles per record with tready high), and the placed readout_tready
       paths at SS (+120 ps at placement, and sign-off's slack check on the
       routed block, which passes in runs final20 and final21).
   * - R9
     - The macros draw 88 mW and the logic about 60 to 100 mW at TT, which
       is about 4 W/mm2 over the block and more over the histogram arrays.
       The kit's reference grid gives 1.3% at 1.6 W/mm2 with bumps 50 um
       apart, which scales to about 2.3% here, over the 2% target.
     - medium
     - M8 and M9 straps about 2 um wide and at most 20 um apart on each
       net, multi-cut stacks down to the rails, and feed points at an
       assumed bump array of about 40 um per rail, which the integration
       notes state.
     - signoff's ir check, fed at the assumed bump array
       (``signoff/power_sources.toml``). Runs final3 and final4 read 5.25%
       and 3.58% on VDD and 11.77% and 6.29% on VSS. The macro supply
       straps and landing straps of final6 (runs/power_grid.rst) brought it
       under the target. Run final20 reads 1.28% (VDD) and 1.51% (VSS),
       and run final21 1.66% and 1.59% at the 1,500 MHz grade's scaled
       macro power, with the VDD strap at the row ends beside the notch
       that release 1.3 added. Closed.
   * - R10
     - (12,000 + 15,730) / 0.63 is 44,016 um2, but the planned 300 x 188 um
       box less its notch was 46,248 um2. That is 60% utilization, and 5%
       more area for each of the four copies on the ASIC.
     - medium
     - The derivation is corrected to about 44,000 um2 of L in a box of
       about 293 x 183 um. The outline is fixed at RTL freeze from the
       synthesized area.
     - The starting utilization check (62.8% of the L in run final20), the
       floorplan check ``scripts/check_floorplan`` in CI, and the die area
       goal (55,171 um2), which sign-off's goals check passes in runs
       final20 and final21.
   * - S1
     - A clear written while a histogram dump is stalled on the readout
       ran at once and zeroed bins not yet sent. A dump takes at least
       512 ns (512 beats at 1 GHz), a clear only 91 ns (128 cycles).
     - high
     - Commands never overtake. A clear, dump or start requested during a
       dump or clear waits, and commands take effect in the order written.
     - ``idle_commands`` (a clear written during a dump that tready stalls)
   * - S2
     - A core reset returned the core's copy of the configuration to its
       defaults while the register file kept the programmed taps, and a cfg
       reset did the reverse. Either way the core ran with taps that the
       registers did not show.
     - high
     - After a reset of either side the configuration transfer sends the
       whole configuration without commands. After a core reset
       ``sample_ready`` stays low until it has arrived.
     - ``resets``
   * - S3
     - The sample input has no record marker. If the controller goes on
       with beat 200 after a core reset, the block counts it as beat 0, and
       every later record is shifted by 200 beats.
     - high
     - The interface specification requires the controller to abandon its
       record after a core reset and restart at beat 0. The testbench's
       controller model does so.
     - ``resets``
   * - S4
     - The asynchronous assertion of each reset was sampled by ordinary
       registers. An assertion near a clock edge can leave them metastable,
       and regions of one domain can enter reset in different cycles.
     - medium
     - Two ordinary synchronizer stages follow each reset synchronizer, so
       both edges are synchronous before the reset fans out. Their delay is
       counted in the minimum reset length and in the recovery.
     - ``resets`` at the minimum length, and sign-off's crossings check of
       the reset scheme, which passes on the routed netlists of runs final20
       and final21.
   * - S5
     - The insertion delay had an upper limit only. A tree with a 250 ps
       mean passed it, and the pattern checker's hold at the chip level
       would then fail by about 90 ps.
     - high
     - Unscheduled core_clk sinks must arrive between 320 and 380 ps at SS.
       The clock script checks both limits, and the integration notes give
       the measured mean.
     - The clock script (``make clock-schedule``), which measured 324.1 to
       354.7 ps at SS in run final20 and 321.8 to 346.3 ps in run final21.

Changes of architecture
-----------------------

A later change of architecture gets its own entry, reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Each lane recomputed the five CTLE outputs that its FFE needs from a
       seven-sample window, so every CTLE output was computed five times.
       A trial synthesis with registers kept apart put the design at about
       90,000 to 95,000 cells, with the tap fan-out into the FFE products
       84 ps short of the period.
     - medium
     - Each lane computes only its own CTLE output and takes the four
       before it from its neighbours. Lanes 0 to 3 take them from a
       four-entry history register, zeroed at record start, and the sample
       history shrinks to two samples. The arithmetic is unchanged.
     - Every bench run checks the decisions and stored inputs against the
       model, including the first blocks of each record (``workload``,
       ``wide_values``). Sign-off's bench check passes in runs final20 and
       final21.
