Greipaldin-EQ specification
===========================

Greipaldin-EQ equalizes stored PAM4 records for one acquisition channel of
the serial-link analyzer. A record of 8,192 eight-bit samples arrives from
the acquisition memory controller at 16 samples per cycle of core_clk and is
written into one half of a ping-pong sample buffer. While the next record
fills the other half, the stored record is read at 16 symbols per cycle and
passes through a 3-tap CTLE and a 5-tap adaptive FFE, one lane per symbol
phase. A one-tap lookahead DFE slices every symbol, and the 16 decisions of
each cycle leave on the decision stream. The slicer inputs are stored in an
output buffer, which the host reads over AXI4-Stream, and are counted in
histograms. An LMS unit adapts the FFE taps, the DFE tap and the four slicer
levels.

At 1.4 GHz and 16 symbols per cycle the block processes 22.4 GBd, which is
0.4 times the 56 GBd symbol rate of the link. One record takes 512 cycles.

This document fixes the behaviour and the arithmetic. The ports, registers
and packet formats are given in the Greipaldin-EQ interface specification,
and the floorplan and clocking in Greipaldin-EQ floorplan and clocking.

Size parameter
--------------

``SYMBOLS`` is the number of symbols per cycle. The built configuration is
16, and all widths in this document are given for 16. The choice follows
the first synthesis, whose cell count is kept with the run records.

Records
-------

A record is 512 consecutive accepted beats on the sample input. Symbol
``16b + j`` of the record is ``sample_data[8j+7:8j]`` of beat ``b``, so the
first sample of a beat is in the low byte. Records are counted from the end
of a core reset, and the block has no other record marker.

A record is processed once all its 512 beats are stored and an output
buffer half is free. Processing runs for exactly 512 consecutive cycles, one
block of 16 symbols per cycle, and never stalls. Records are processed in
the order in which they arrived.

With a continuous sample input and ``readout_tready`` held high, the block
accepts one record every 512 cycles in steady state. The block never
overwrites a stored sample before it has been read.

Number formats
--------------

All values are two's complement. ``>>>`` is an arithmetic shift right, so
the rounding below is to nearest with ties toward plus infinity.
``sat_n(v)`` clamps ``v`` to the range of an ``n``-bit signed number.

======================  =====  ===========  ===================================
value                   bits   fraction     meaning
======================  =====  ===========  ===================================
sample ``x``            8      0            input sample
CTLE coefficient ``c``  8      6            programmed, 64 is 1.0
CTLE output ``y``       10     0            same scale as ``x``
FFE tap ``f``           10     8            adapted, 256 is 1.0
FFE output ``u``        10     0
DFE tap ``b``           10     8            adapted
target level ``T``      8      0            programmed
slicer level ``L``      10     0            adapted
feedback ``fb``         10     0            from ``b`` and ``T``
threshold ``thr``       11     0
slicer input ``z``      11     0
stored input ``s``      8      0            ``sat_8(z)``
decision ``d``          2      0            0 is the lowest level
======================  =====  ===========  ===================================

Equalizer
---------

Within a record, let ``x[k]`` be sample ``k`` (``k`` from 0 to 8,191), and
take ``x[k] = 0`` and ``y[k] = 0`` for ``k < 0``. The history is cleared at
the start of every record.

CTLE::

    y[k] = sat_10((c0*x[k] + c1*x[k-1] + c2*x[k-2] + 32) >>> 6)

FFE, with the taps ``f0`` to ``f4`` that apply to the block of symbol ``k``
(see LMS below)::

    u[k] = sat_10((f0*y[k] + f1*y[k-1] + f2*y[k-2] + f3*y[k-3] + f4*y[k-4] + 128) >>> 8)

The FFE is causal. A user who wants a precursor tap programs the main
cursor into ``f1``, and the decisions then follow the samples by one symbol.

Lookahead DFE
-------------

For each prior decision ``p`` (0 to 3) the feedback term and the three
thresholds are::

    fb[p]     = (b*T[p] + 128) >>> 8
    thr[t][p] = ((L[t] + L[t+1]) >>> 1) + fb[p]        t = 0, 1, 2

The decision map of symbol ``k`` gives, for each prior decision ``p``, the
number of thresholds that ``u[k]`` exceeds::

    M_k[p] = (u[k] > thr[0][p]) + (u[k] > thr[1][p]) + (u[k] > thr[2][p])

and the decision and slicer input are::

    d[k] = M_k[d[k-1]]
    z[k] = u[k] - fb[d[k-1]]
    s[k] = sat_8(z[k])

with ``d[-1] = 0`` at the start of every record. The maps of a block are
composed by a parallel prefix, so that only the carry (the last decision of
the previous block) and one 4:1 select close in one cycle.

Decision output
---------------

Block ``n`` of a record (``n`` from 0 to 511) leaves as one beat with
``decision_data[2j+1:2j] = d[16n + j]`` and ``decision_valid`` high. The 512
beats of a record are on consecutive cycles. ``decision_valid`` is low in
every other cycle.

LMS
---

The adaptive state is held in 16-bit accumulators. Each used value is the
accumulator shifted right by 6::

    f_j = F[j] >>> 6      b = B >>> 6      L[l] = A[l] >>> 6

One error is taken from each block ``n``, from lane ``i = n mod 16``, so
from symbol ``k = 16n + i``. Blocks 488 to 511 of a record give no error.
With ``sg(v)`` as +1, 0 or -1 for a positive, zero or negative ``v``, the
error and the updates of block ``n``, applied in block order, are::

    e = z[k] - T[d[k]]
    F[j]    = sat_16(F[j] - sg(e) * sg(y[k-j]) * 2^step_ffe)        unless freeze_ffe
    B       = sat_16(B + sg(e) * sg(T[d[k-1]]) * 2^step_dfe)        unless freeze_dfe
    A[d[k]] = sat_16(A[d[k]] + sg(z[k] - L[d[k]]) * 2^step_level)   unless freeze_level

The level update compares ``z[k]`` with the level after all updates of
earlier blocks. The FFE and DFE taps adapt against the programmed targets,
and the levels follow the symbols decided at each level, which keeps the
tap gain and the levels from drifting together.

The loop delay is 24 blocks. Block ``m`` of a record is equalized and
sliced with the state after the updates of all earlier records and of
blocks ``0`` to ``m - 24`` of its own record. Because the last 24 blocks
give no error, every update has landed by the end of its record, and the
next record starts from the final state whatever the gap between them.

The accumulators are loaded with ``F[j] = f_init[j] * 64``,
``B = b_init * 64`` and ``A[l] = T[l] * 64`` once the core holds its
configuration after a core reset, and from the moment an ``ADAPT_RESTART``
command takes effect, which is only while no record is in the pipeline.
Until the next record starts they follow the configuration, so a
configuration written in between is the one that the record starts from,
and the status shows these values.

Configuration
-------------

The CTLE coefficients, initial taps, targets, steps, freeze bits and the
record readout enable are written through the register port on cfg_clk and
move to core_clk through the configuration transfer. The core takes a new
configuration, and carries out ``ADAPT_RESTART``, only while no record is in
the pipeline. A record that is ready to start waits until the pipeline has
drained and the new configuration is in place, so every record is processed
with one configuration from its first block to its last.

A record whose last sample is accepted 70 ns (seven cfg_clk cycles) or more
after a write's ``reg_ack`` is processed with the written values, and a write
acknowledged less than 70 ns before a record's last sample applies from that
record or the next. The 70 ns cover a transfer that is still in flight when
the write is acknowledged (one handshake, six cfg_clk cycles) and the six
core_clk cycles in which the core then takes the new transfer. The testbench
changes the configuration only while the block is idle, and then knows
exactly which records see it.

Histograms
----------

Each of the four histogram updaters counts one symbol per block. Updater
``h`` (0 to 3) takes lane ``4h + (n mod 4)`` in block ``n``, so it counts
symbol ``16n + 4h + (n mod 4)``, and a quarter of all symbols is counted.
Each updater keeps one histogram for each decided level. The bin is
``s[k] + 128`` (0 to 255), and each bin is a 32-bit counter that saturates
at ``2^32 - 1``. Two bins share a 64-bit word of the macro, bin ``2w`` in the
low half of word ``w`` and bin ``2w + 1`` in the high half.

The update reads the word, adds one to the bin and writes the whole word
back within 5 cycles of the read, at one update per updater per cycle.
Updates still in flight are compared with a new read by level and word,
not by bin, and the newest copy of the whole word is used, so two bins of
one word counted at any spacing both count. The macro's read of a word
that is written in the same cycle is unknown, and the forwarding never
uses it.

Histogram commands
~~~~~~~~~~~~~~~~~~

============  ==============================================================
command       effect
============  ==============================================================
HIST_START    counting begins with the next record that starts processing
HIST_STOP     counting ends at the end of the record being processed, or at
              once when none is
HIST_CLEAR    all bins of all updaters are set to zero (128 cycles)
HIST_DUMP     all bins are sent as one readout packet (kind 1)
============  ==============================================================

Counting is stopped and every bin is zero after a core reset. The updaters
clear their macros in the 128 cycles after a core reset, before they accept
anything else.

A clear or a dump does nothing and sets ``CMD_REJECTED`` when, at the
moment it would take effect, counting runs or a start waits for a record,
and no stop is pending. A command that waits behind a stop is judged after
the stop has taken effect.

Apart from COUNTER_CLEAR, which zeroes the counts as it arrives (see
Registers in the interface specification), a command never overtakes an
earlier one. A command that arrives while a stop is pending or a clear or
dump is running waits until it has finished, and commands take effect in
the order of the register writes. So the usual sequence of stop, dump,
clear and start, written back to back, returns the counts as they stood
when counting stopped and then restarts from zero.

The next record waits while a HIST_START or ADAPT_RESTART that the core has
taken has not yet taken effect, and while a HIST_STOP that it has taken has
not taken effect and counting runs. A COMMAND write is acknowledged only
once the core has taken its command, so every record whose last sample is
accepted after that ``reg_ack`` counts and adapts as if the command had
taken effect at once.

Readout
-------

The readout carries two kinds of packet: the stored inputs of a record
(256 beats, when ``RECORD_READOUT`` is set at the record's start), and a
histogram dump (512 beats). Packets leave whole and in the order in which
they became ready. A record's packet becomes ready when its processing
ends, and a dump when its command takes effect. A dump that waits behind a
stop goes after the packet of the record at whose end the stop takes
effect. Formats are in the interface specification.

Clocks and resets
-----------------

core_clk (1.4 GHz) clocks the datapath, all 32 macros and the core side of
the readout FIFO. host_clk (1.0 GHz) clocks the readout stream, and cfg_clk
(100 MHz) the register port. The three are asynchronous to each other.

Each domain has an active-low reset, asserted asynchronously and released
through a reset synchronizer followed by two ordinary synchronizer stages,
so that both edges of the reset are synchronous before it fans out. What
each reset alone does, and its minimum length, is given in the interface
specification. Only the reset synchronizers' flip-flops have an
asynchronous clear. Every other register has a synchronous reset or none.

Crossings
---------

Only three kinds of crossing exist:

* the readout FIFO, whose Gray pointers cross through two-stage
  synchronizers, with its storage on core_clk;
* the configuration and status transfers, holding registers moved by a
  four-phase request and acknowledge on levels;
* reset levels, sent through two-stage synchronizers.

A holding register is loaded only while its handshake is idle and is
cleared by no reset, so a reset can cut a transfer short but never deliver
a mix of old and new bits.

The core takes the configuration holding register once for each rise of the
request, and only while its synchronized request is high. A request that
falls before delivery was cut by a cfg reset, and the transfer is dropped
whole. A transfer that carries a command is taken only when record control
has room for the command, and one without a command is taken at once.
Configuration that waits to be sent, whether it was written, follows a cfg
reset or was asked for by the core after its reset, goes in a transfer of
its own ahead of any command, so it never waits behind one. After a core
reset the core treats a request that is still high as new and drops the
command in it. The cfg side reloads the holding register only after the
acknowledge has fallen, or after a cfg reset once a guard of four cfg_clk
cycles has run out, so that the core has seen the request fall. Once the
acknowledge of a transfer with a command has been seen, the cfg side loads
that command no more, even when a core reset has cut the acknowledge short.
After a reset of either side the configuration transfer sends the complete
configuration and repeats no command, so the core's copy always equals the
register file.

Both sides of the status transfer are reset by the cfg reset, the core side
through a two-stage synchronizer on core_clk, and a core reset leaves the
transfer running. The cfg side takes the holding register on a request that
rises, and the core side reloads it each time the handshake returns to
idle.

Test
----

Full scan with 16 chains, each within one clock domain, stitched by
location after placement. The reset synchronizers' flip-flops stay out of
the chains because their asynchronous clear has no scan twin in the kit.
Clock gates are ICGs whose test enable is ``scan_enable``. After shift,
every domain must be reset.
