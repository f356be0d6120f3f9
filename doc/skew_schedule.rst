Greipaldin-EQ skew schedule
===========================

Most core_clk sinks hang on one balanced tree. Three groups leave it and are
clocked at a planned offset from the mean arrival of the unscheduled sinks,
because a small offset there saves a pipeline stage or the hold buffers on
the macro inputs. The clock-tree stage builds each group as a tree of its
own, a trim stage sets its arrivals on the extracted wires after detailed
routing, and the clock script measures them on the signed layout (table at
the end of this page).

Groups
------

.. list-table::
   :header-rows: 1
   :widths: 14 36 10 40

   * - group
     - sinks
     - offset
     - reason
   * - buffer
     - clock pins of the 16 ``fakeram_256x64`` macros in
       ``u_sample_buffer`` and ``u_output_buffer``
     - -60 ps
     - SRAM read paths gain 60 ps, and the macros' input hold is met
       without hold buffers.
   * - histogram
     - both clock pins of the 16 ``fakeregfile_128x64`` macros in
       ``gen_histogram[k].u_histogram``
     - -60 ps
     - The same as for the buffer group, for the read of each
       read-modify-write.
   * - decision carry
     - the four carry register copies in ``u_decision_resolver``
     - +40 ps
     - The next carry reaches copies spread along the arm in the cycle of
       its select, and the stage after the copies is one 4:1 select.

A negative offset means that the group is clocked earlier than the mean of
the unscheduled sinks, and a positive one later.

Buffer and histogram groups
---------------------------

The macros' Liberty views are typical only, with 218 ps clock-to-output and
50 ps setup and hold, and we carry a 10% derate on them, so these figures
are estimates. A read then takes about 240 ps of the 714 ps period before
the data leave the macro. With 20 ps of uncertainty and about 35 ps of setup
at the capturing register, about 420 ps are left before OCV for the wire and
the first logic at nominal clocking, and 480 ps with the group 60 ps early.
That matters most where the L pushes macros away from their users (the
sample buffer to the lanes below it, the histogram read into the forwarding
compare).

The paths into the macros are short, because every request is registered
beside its macro, and they can give up 60 ps. On the hold side, the early
capture edge covers the 50 ps input hold and the 8 ps hold uncertainty by
itself. With the group at the edge of its 15 ps tolerance (45 ps early), 13
ps are left to cover before local skew, and the launching register's own
clock-to-output (about 35 ps at FF) covers that with about 20 ps to spare.
So no hold buffers are needed on the 3,488 macro input pins, which helps the
limit on hold-buffer area (under 7% of cell area at FF). The paths out of
the macros lose 60 ps of hold margin, which their 218 ps clock-to-output
easily absorbs.

The offset is 60 ps and not the full 80 ps, so that the group stays inside
the 80 ps bound even at its 15 ps tolerance (75 ps at worst).

Decision-carry group
--------------------

The carry loop is the carry register and one 4:1 select by the last prefix
map of the block, and it stays local to the resolver. Its result also goes
to four copies of the carry register, one for every four lanes, which are
spread along the arm. That wire runs up to about half the arm in the same
cycle as the select. After the copies comes only one 4:1 select per lane
into its decision register. Clocking the copies 40 ps late gives the wire
40 ps, which that short stage can give up. On the hold side the 8 copy
bits need at least about 50 ps from the carry register at FF, which the
select and the wire along the arm mostly provide. A few hold buffers on
those 8 endpoints would not matter. At the edge of the tolerance the group
is 55 ps late, still inside the bound. We will confirm the value against
the placed timing of the carry paths before the clock tree is built.

How the groups are built
------------------------

Each group hangs on one net of the core_clk trunk (its tap), through one
root delay chain and a root buffer, and has a balanced tree of its own
below the root (``flow/clock_tree.tcl``, called from ``flow/6_cts.tcl``):

* buffer group: the tree builder's tree on the group net, one leaf buffer
  for each macro;
* histogram group: a tree to the four updater clock gates, balanced at the
  gates. Behind each gate a branch buffer feeds one leaf for each register
  file, which drives both of its clock pins, and a return buffer behind a
  delay chain clocks the gate's own registers at the core_clk mean. A
  branch delay matches the four branches to the latest;
* decision carry: one leaf for the copies, on the latest trunk net from
  which the group still meets its offset.

The tap is the latest trunk net from which the group's tree, without a root
delay, still arrives 5 ps before its target, and the root delay then sets
the offset. So the structure sets the spread, and the root sets the offset.
The group trees are SLVT and their leaves LVT, so that the trim can move a
leaf either way by its flavour alone. The root and branch delays are fitted
again after timing repair, against the mean that repair leaves.

Detailed routing spreads a tree more than the placement estimate shows (the
buffer tree went from 7 to 33 ps in run clock_groups). ``make trim``
(``flow/9_clock_trim.tcl``) therefore runs between the finish and ECO
stages on the extracted wires. Each round reads every sink, moves each root
delay to the middle of its group's spread, and gives every leaf with a sink
more than 5 ps off its schedule the flavour that brings it nearest. Flavour
swaps keep the footprint and the wires. What is still outside then gets a
longer or shorter chain or another leaf size, and only those cells are
legalized and routed again. What those rounds leave outside is trimmed a
level above the leaves, with the leaf rounds run again after each such
step. The stage ends when every sink is inside the window, which is a
third of the 15 ps limit, so that the ECO's repair or a rebuild can move a
group by a few ps without taking it past the limit, or after six rounds
of each kind, when its log counts the sinks and gate registers still
outside. The window is the stage's own aim: the limit that the project's
clock check holds is the 15 ps of the table below.
runs/clock_groups.rst records how this structure replaced the padded
chains of runs final1 to final4.

Limits
------

===========================================  ==================================
rule                                         limit at SS
===========================================  ==================================
insertion of unscheduled core_clk sinks      between 320 and 380 ps
unscheduled skew within a domain             60 ps
offset of a group                            within 80 ps of the mean either
                                             way
arrival of every sink of a group             within 15 ps of its schedule,
                                             after routing
===========================================  ==================================

The lower insertion limit is there for the core_clk neighbours, whose hold
at the chip level depends on the block's clock not arriving early. The
clock script checks every row of this table and writes the measured
offsets, which the integration notes and this page then give.

===============  ========  ================================  ================================
group            planned   run final20 (1,400 MHz)           run final21 (1,500 MHz)
===============  ========  ================================  ================================
buffer           -60 ps    -54.5 ps, worst sink 10.4 ps off  -57.6 ps, worst sink 7.4 ps off
histogram        -60 ps    -58.3 ps, worst sink 5.8 ps off   -59.5 ps, worst sink 5.9 ps off
decision carry   +40 ps    +41.1 ps, worst sink 1.2 ps off   +42.5 ps, worst sink 2.6 ps off
===============  ========  ================================  ================================

Runs final20 and final21 are the signing runs of release 1.5. The clock
script's report of run final20, at SS on sign-off's extracted parasitics
and without derates, is::

    domain             sinks   min_ps   max_ps  mean_ps  skew_ps
    core_clk           15324    324.1    354.7    342.7     30.6
    host_clk             832    337.0    348.8    342.9     11.7
    cfg_clk              550    336.4    341.9    339.5      5.5

    group              sinks   planned  measured worst_off     limit
    buffer                16     -60.0     -54.5     +10.4        15
    histogram             32     -60.0     -58.3      +5.8        15
    decision carry         8     +40.0     +41.1      +1.2        15

Every group sink is within 10.4 ps of its schedule in run final20 and within
7.4 ps in run final21, inside the 15 ps limit. The far output buffer
macros (0 to 3 in run final20) get a delay cell ahead of their leaf
buffers, since a leaf small enough to delay them would break the transition
limit. The hold-buffer report of run final20 counts the cells that timing
repair added for hold::

    layout build/flow/6_final.odb: 7452 cells named hold*, 604.4 of 15456.4 um2 of standard cells, 3.91%
    hold buffers reported by repair in the logs: 7452 (6_cts.log 2579 7_groute.log 4873)
    PASS hold_buffers: 3.91% of the cell area in hold buffers, limit 7%

At FF the same tree gives the groups smaller offsets, because every delay
shrinks (run final20: buffer -19.2 ps, histogram -24.4 ps and decision
carry +23.3 ps against a core_clk mean of 200.6 ps, from ``make
clock-insertion``).
