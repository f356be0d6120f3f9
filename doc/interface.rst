Greipaldin-EQ interface specification
=====================================

This is what the block shows at its ports and registers. Every input is
registered at its pin and every output comes from a flip-flop. The
exceptions are ``readout_tready``, which enables the readout's output
register stage in the same cycle, the clocks, the resets, which enter
through reset synchronizers, and ``scan_enable``, which drives the scan
enables directly. The timing budgets at the ports are given in the
integration notes.

Ports
-----

======================  ===  =====  =========  ===============================
port                    dir  width  clock      meaning
======================  ===  =====  =========  ===============================
``core_clk``            in   1                 1.4 GHz
``core_rst_n``          in   1      async      core reset, active low
``host_clk``            in   1                 1.0 GHz
``host_rst_n``          in   1      async      readout reset, active low
``cfg_clk``             in   1                 100 MHz
``cfg_rst_n``           in   1      async      register port reset, active low
``sample_data``         in   128    core_clk   16 samples, first in bits 7:0
``sample_valid``        in   1      core_clk
``sample_ready``        out  1      core_clk
``decision_data``       out  32     core_clk   16 decisions, first in bits 1:0
``decision_valid``      out  1      core_clk
``readout_tdata``       out  256    host_clk
``readout_tvalid``      out  1      host_clk
``readout_tready``      in   1      host_clk
``readout_tlast``       out  1      host_clk
``readout_tuser``       out  2      host_clk   packet kind
``reg_req``             in   1      cfg_clk
``reg_write``           in   1      cfg_clk    1 for a write
``reg_addr``            in   16     cfg_clk    word address
``reg_wdata``           in   32     cfg_clk
``reg_ack``             out  1      cfg_clk
``reg_rdata``           out  32     cfg_clk
``scan_enable``         in   1      scan_clk   shift mode only, 0 in use
``scan_in``             in   16     scan_clk
``scan_out``            out  16     scan_clk
======================  ===  =====  =========  ===============================

Sample input
~~~~~~~~~~~~

A beat moves on a rising edge of core_clk where ``sample_valid`` and
``sample_ready`` are both high. ``sample_ready`` may fall at any time, and
the source must hold its beat until it moves. Every 512 beats form a record
(see the specification), counted from the end of a core reset.

Decision stream
~~~~~~~~~~~~~~~

``decision_valid`` is high for the 512 consecutive beats of each record.
The stream has no back-pressure. Decision ``d`` is 0 for the lowest PAM4
level and 3 for the highest.

Readout
~~~~~~~

The readout is an AXI4-Stream master. A beat moves on a rising edge of
host_clk where ``readout_tvalid`` and ``readout_tready`` are both high. Once
``readout_tvalid`` is high it stays high, with the same beat, until the beat
moves.

=============  ==========  =====  ===================================================
``tuser``      packet      beats  contents
=============  ==========  =====  ===================================================
0              record      256    beat ``r`` holds ``s[32r + j]`` in ``tdata[8j+7:8j]``
1              histogram   512    see below
2              (unused)
3              filler             completes a packet cut by a core reset
=============  ==========  =====  ===================================================

``readout_tlast`` is high on the last beat of every packet.

In a histogram packet, the 64-bit words are sent for updater ``h`` from 0
to 3, level ``l`` from 0 to 3 and word ``w`` from 0 to 127, in that nesting,
four words a beat with the first in ``tdata[63:0]``. Word ``w`` holds bin
``2w`` in its bits 31:0 and bin ``2w + 1`` in bits 63:32. So beat
``32(4h + l) + w/4`` carries word ``w`` of updater ``h``, level ``l``.

When a core reset cuts a packet that has started on the readout, its
remaining beats are sent with ``tuser = 3`` and ``tdata`` zero, and the last
carries ``tlast``. The host can then tell a complete packet from a cut one
by ``tuser``.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on cfg_clk. The requester sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The
block completes the access and raises ``reg_ack``, with ``reg_rdata`` valid
for a read. The requester then lowers ``reg_req``, and the block lowers
``reg_ack``. The request fields must stay stable while ``reg_req`` is high.
``reg_rdata`` is zero after a write. A request that is still high when the
cfg recovery ends is taken as a new access.

An access to an address that is not listed completes normally. A write to it
changes nothing, and a read returns zero.

Registers
---------

Addresses are word addresses. RW registers read back what was written.
Unused bits of every register read as zero.

=======  ==============  ====  ===========  ====================================
address  name            type  reset        fields
=======  ==============  ====  ===========  ====================================
0x0000   ID              RO    0x47455131   constant
0x0001   CONTROL         RW    0x00000001   0 RECORD_READOUT
0x0002   CTLE            RW    0x00000040   7:0 c0, 15:8 c1, 23:16 c2
0x0003   FFE_INIT01      RW    0x00000100   9:0 f0, 25:16 f1
0x0004   FFE_INIT23      RW    0x00000000   9:0 f2, 25:16 f3
0x0005   FFE_INIT4_DFE   RW    0x00000000   9:0 f4, 25:16 b
0x0006   TARGET          RW    0x6020E0A0   7:0 T0, 15:8 T1, 23:16 T2, 31:24 T3
0x0007   ADAPT           RW    0x00000444   3:0 step_ffe, 7:4 step_dfe,
                                            11:8 step_level, 16 freeze_ffe,
                                            17 freeze_dfe, 18 freeze_level
0x0008   COMMAND         WO    0            0 ADAPT_RESTART, 1 HIST_START,
                                            2 HIST_STOP, 3 HIST_CLEAR,
                                            4 HIST_DUMP, 5 COUNTER_CLEAR,
                                            and it reads as zero
0x0010   STATUS          RO    0x00000000   see below
0x0011   RECORD_COUNT    RO    0            records whose processing has ended
0x0012   DROPPED_COUNT   RO    0            packets dropped by a host reset
0x0013   FFE_TAP01       RO                 9:0 f0, 25:16 f1
0x0014   FFE_TAP23       RO                 9:0 f2, 25:16 f3
0x0015   FFE_TAP4_DFE    RO                 9:0 f4, 25:16 b
0x0016   LEVEL01         RO                 9:0 L0, 25:16 L1
0x0017   LEVEL23         RO                 9:0 L2, 25:16 L3
=======  ==============  ====  ===========  ====================================

The default targets are -96, -32, 32 and 96. The default CTLE is flat
(``c0`` is 1.0) and the default FFE passes its input (``f0`` is 1.0).

STATUS bits:

===  ===============  =========================================================
bit  name             meaning
===  ===============  =========================================================
0    HIST_RUNNING     counting, or a start is waiting for a record
1    HIST_STOPPING    a stop waits for the end of the record
2    HIST_BUSY        a clear, a dump or the clear after reset is running
3    CMD_REJECTED     a clear or dump came while counting ran (sticky)
4    RECORD_ACTIVE    a record is being processed
5    CORE_READY       the core is out of reset and holds the configuration
===  ===============  =========================================================

COUNTER_CLEAR sets RECORD_COUNT and DROPPED_COUNT to zero when the core
takes the write, before ``reg_ack`` and ahead of earlier commands that still
wait, so every record that ends after the acknowledge is counted. It clears
CMD_REJECTED in command order, because an earlier clear or dump may still
set it.

A core reset clears DROPPED_COUNT only when the host side is in reset at
the same time, as at power-up, so that a core reset alone keeps the count
of packets that earlier host resets dropped. Because both resets reach the
core through synchronizers, a host reset that starts less than 17 core_clk
cycles after core_rst_n is released, or ends less than 25 core_clk cycles
before core_rst_n falls, may also clear the count. One that starts later,
or ends earlier, never clears it.

The RO registers from 0x0010 on are a snapshot of the core's state that the
status transfer renews continuously. A snapshot is at most 2 us old while
cfg_clk and core_clk run. After a cfg reset they read zero until the first
snapshot arrives, at most 2 us later. A core reset does not stop the
transfer, so the snapshot follows the core into its reset state (CORE_READY
clear, RECORD_COUNT zero) and out again. The taps and levels read as
``F >>> 6``, ``B >>> 6`` and ``A >>> 6`` (see the LMS in the specification).
They are undefined while CORE_READY is low.

Commands
~~~~~~~~

A write to COMMAND with several bits set is carried out as if the bits had
been written one at a time in this order: COUNTER_CLEAR, HIST_STOP,
HIST_DUMP, HIST_CLEAR, HIST_START, ADAPT_RESTART.

Record control runs one command and holds one more waiting behind it, and
the waiting command moves on once the running one has finished. A COMMAND
write is acknowledged only when the core has taken its command, so it waits
for ``reg_ack`` while another command is already waiting, for example behind
a dump that ``readout_tready`` stalls. A transfer without a command never
waits, and configuration written meanwhile reaches the core at once.

Resets
------

Each reset is asserted asynchronously and released on the domain's clock.
The minimum length of each reset is 4 cycles of its own clock, and the
domain's clock must run during its reset. After the release, the domain
finishes its recovery (below) on its own before its port accepts a
transfer. The core's recovery also needs cfg_clk running, because it waits
for the configuration transfer, and a cfg reset needs core_clk running,
because the core side of both transfers must follow it.

A port may still move a transfer on the first 3 rising edges of its clock
after its reset input falls. A sample beat or register write that moves
there is lost with the rest of the domain's state. A packet whose last
readout beat moves there may or may not be counted in DROPPED_COUNT. From
the fourth edge on, until the recovery ends, ``sample_ready``,
``decision_valid``, ``readout_tvalid`` and ``reg_ack`` are low as their
domain requires.

=============  ==============================================================
reset alone    effect
=============  ==============================================================
core_rst_n     Every stored sample and record in progress is dropped, the
               LMS state is loaded from the configuration, counting stops,
               RECORD_COUNT and CMD_REJECTED return to zero and the
               histograms are cleared (128 cycles). A readout packet that
               has started on the host side is completed with filler beats
               (``tuser`` 3), and one that has not started is dropped. A
               packet counts as started once the host side has taken its
               first beat from the readout FIFO, which it can do on the
               first 7 host_clk edges after core_rst_n falls. That beat
               then waits behind at most two beats of the packet before
               it, in the host side's skid buffer and output stage, and is
               shown by the second host_clk edge with ``readout_tready``
               high after it was taken. It thus reaches the pins within 9
               host_clk cycles of the fall while ``readout_tready`` stays
               high, and later when it is low. The readout FIFO returns to
               empty on both sides. Commands that have not taken effect are
               dropped. A COMMAND write acknowledged after core_rst_n
               falls may be carried out or dropped, unless it was requested
               after core_rst_n rose, and it is acknowledged either way.
               The configuration transfer then sends the register file's
               whole configuration, and ``sample_ready`` stays low until it
               has arrived. The cfg side goes on running on the first 2
               cfg_clk edges after cfg_rst_n falls, so a transfer can still
               start there, and a request that is high, from such a
               transfer or from one already in flight, falls at the third
               edge at the latest. A core reset that ends before the third
               edge may find that request high and take the transfer. The
               core then recovers with that configuration, which holds until
               the defaults arrive after cfg_rst_n rises and are applied
               between records. From the third edge on, no transfer reaches
               the core until cfg_rst_n has risen, so a core reset that ends
               later within a cfg reset keeps ``sample_ready`` low, and
               CORE_READY clear, until the default configuration has
               arrived.
host_rst_n     ``readout_tvalid`` falls. The packet being read out and any
               packet in the FIFO are dropped and counted in DROPPED_COUNT.
               These are the oldest packets not yet delivered. Every later
               packet, one that becomes ready while host_rst_n is low
               included, waits and is sent whole. The readout FIFO returns
               to empty on both sides, and processing goes on.
cfg_rst_n      Every register returns to its reset value and ``reg_ack``
               falls. A transfer in flight is completed or dropped whole.
               The configuration transfer then sends the default
               configuration to the core, which applies it as any other
               configuration.
=============  ==============================================================

When the resets are asserted together the outcome is that of each one
alone. At power-up the state is unknown, so the three resets must be
asserted together and each held for at least 4 cycles of cfg_clk (40 ns),
the minimum length of the slowest domain. A core released earlier would
sample the configuration request before the cfg side has reset it, and
could take the holding register's unknown contents as a configuration.

After a core reset the acquisition memory controller must abandon the
record that it was sending and start again at beat 0 of a record, because
the sample input has no record marker.

Requests that meet
------------------

=================================  ============================================
resource                           outcome
=================================  ============================================
one histogram word, two updates    both counted, at any spacing (forwarding)
histogram, update and clear/dump   a clear or dump never runs while counting
buffer half, write and read        a stored sample is never overwritten before
                                   it is read, and ``sample_ready`` falls
                                   instead
readout, record and dump packets   whole packets, in the order they became
                                   ready
register write and config          the core receives the values of the last
transfer in flight                 write in a later transfer, and never a mix
COMMAND writes                     taken in the order written, never merged
status read and status transfer    returns the last complete snapshot
=================================  ============================================
