RTL mends of release 2.1
========================

Four defects were found in the RTL of release 2.0 (commit ``516239a``):
the node read idle while symbols were still in the block, an estimate load
stalled every antenna at three lanes, a chain of real nodes with ``C >= 2``
fell to about 25.8 cycles a subcarrier, and the AXI reset's assertion
reached the AXI registers unsynchronized. Each mend came with a bench run
of the whole block in a folder of its own (``tests/node``,
``tests/chain``, ``tests/reset``), since the locked bench stays as it is,
and ``make ci`` runs them as ``ci-block``. Each new run was built on the
RTL of ``516239a`` (a copy of ``rtl/`` from that commit, named with the
runner's ``-f``) and seen to fail there, then to pass on the mended RTL.
The simulator was Verilator, as in the runners.

Idle before the last symbol
---------------------------

The sequencer ended the burst when its issue stage left the last flush
frame, while the update's symbol buffer of three groups still held
symbols. ``STATUS[0]`` then read 0, ``BURSTS`` had counted the burst, and
a ``CONFIG`` write or a start was answered with OKAY. A ``draining``
register now holds the burst from that frame until the symbol buffer has
given back the room of every group, which is when the beat with
``symbol_last`` has been taken (``2f40c34``).

The runs ``idle`` (``symbol_ready`` held low from 100 cycles before the
nominal end for 1,600 cycles) and ``idle_ready`` (held high) poll
``STATUS``, ``BURSTS`` and try a ``CONFIG`` write and a start:

::

    516239a  FAIL idle: ... BURSTS reads 1 at cycle 4746 with 36 of 768 symbol beats not taken
    516239a  FAIL idle_ready: ... BURSTS reads 1 at cycle 4746 with 12 of 768 symbol beats not taken
    mended   PASS idle idle_beats_outstanding 0 idle_cycles_after_last 25
    mended   PASS idle_ready idle_beats_outstanding 0 idle_cycles_after_last 9

The cycles after the last beat follow the bench's polling; the core's
``running`` falls two cycles after the beat. The runs take the committed
case ``single_c1``, which has two symbols, so the old RTL's count of beats
not taken differs from the one-symbol figure that first showed the defect.
The old RTL was stopped at the first miss, the ``BURSTS`` read, so its OKAY
answers were not seen in this bench. The sequencer's unit bench now fails
where ``burst_done`` or idle comes with symbols still owed (7 of 48 checks
failed on the old RTL).

Estimate load at three lanes
----------------------------

The estimate buffer holds two antennas and freed one only when its last
word reached the operand stage. At three lanes an antenna is four words,
so the refill of a half took seven cycles while the other half lasted four.
Each beat is now freed by the last word that reads it, the word with user
``4j + 3`` of beat ``j``, and the count falls by one a beat (``2f40c34``).

=============================================  ==========  ==========
``estimate_load`` (head, D = 2, C = 3)          516239a     mended
=============================================  ==========  ==========
``STALLS``, prologue / whole burst             47 / 74     5 / 5
stall cycles after the first antenna           67          0
cycles an antenna (antennas 4 to 15)           7.00        4.00
burst, cycles                                  6,792       6,723
=============================================  ==========  ==========

The five cycles left are the first antenna, whose beats arrive with the
start. ``chain_depth`` (head of eight, D = 2, C = 2, 39 cycles of chain
delay) counted 55 stall cycles after the first antenna before and none
after. The round trip of ``make ci-round-trip`` kept 21.25 cycles a
subcarrier, with 5 stall cycles in the run where it had 62.

Chains of real nodes
--------------------

Two real nodes, head and tail wired pin to pin, at ``D = 3`` and ``C = 2``
kept 64 cycles a frame up to about frame 8 and then stalled 13 to 15 cycles
in every frame to the end of the burst, 25.8 cycles a subcarrier after the
first symbol. The tail's update takes totals unevenly, because its
``x(k)`` reads and result writes get only the port cycles that the
sequencer leaves, one in four during the GX steps. Its return buffer then
held 16 totals, the tail stopped reducing, the head ran out of reduce
credits, and both local partial buffers filled. 32 beats hold 2.67 of the
12-beat messages of three lanes, against four of the 8-beat messages of
two lanes, and a message takes its room at its last op, about 10 cycles
before its first beat.

The local partial buffer now holds one frame of messages in whole rows of
its four banks, 52 beats at three lanes. That mended every run at
``C = 2``, but eight nodes at ``C = 3`` with four cycles a hop still
stalled. The bench's stall trace of that run, in steady frames before the
second change:

::

    n6 fc50 local1 | ret held 11 fwd 1 upd 11 rcred 4 tr0 | upd ret 12 wq 5/6
    n7 fc38 local1 | ret held 15 fwd 15 upd 0 rcred 0
    n0 fc39 xk001 sym1 | symcred 0
    CAUSES node6: local 2496    node3: symbol 2144, local 576    node0: xk 582, symbol 2912

On the nodes next to the tail the totals of GX0 and GX1 land while the
sequencer holds the iterate memory. The update's return buffer of one
message fills, and every beat that it cannot take keeps a return credit
from the node downstream. At four cycles a hop the credit loop is about 13
cycles, which leaves three of the 16 credits to absorb the lag. The head's
chain delay grew to 95 to 197 cycles, past what the symbol buffer allows.
The spare work of the first symbol runs to frame 26 at ``C = 3`` and takes
port cycles from the update, which is what tips these chains over. The
update's return buffer now holds two messages (``6ecf62b``). Trials on
eight nodes, worst node, cycles a subcarrier and stall cycles after the
first symbol (the sequencer mends not yet in):

==========================================  ==============  ==============  ==============
change                                      C 3, P 4, D 3   C 4, P 4, D 3   C 4, P 2, D 3
==========================================  ==============  ==============  ==============
local buffer 52 beats                       26.36 / 3155    not run         25.21
write queue 12 entries alone                25.40 / 2568    25.46 / 3400    21.27 / 0
local 52, return buffer 36, write queue 12  21.33 / 0       21.33 / 0       21.33 / 0
local 52, return buffer 24 (taken)          21.31 / 0       21.32 / 0       21.33 / 0
local 32, return buffer 24                  21.94 / 396     21.96 / 524     21.96 / 524
==========================================  ==============  ==============  ==============

The runs of ``tests/chain/run.sh`` on the RTL of ``516239a`` and on
``6ecf62b`` (cycles a subcarrier, worst node, with the stall cycles after
the first symbol, and the head's chain delay):

====================  ===============  ==============  ================
run                   516239a          6ecf62b         chain delay
====================  ===============  ==============  ================
``pair_d3``           25.88 / 1,965    21.17 / 0       3 to 20
``four_d2``           26.08 / 1,975    21.20 / 0       15 to 30
``four_d3_c3_phy4``   26.08 / 2,925    21.29 / 0       39 to 46
``pair_d3_c1``        21.30 / 0        21.30 / 0       3
``eight_d3_c3_phy4``  26.08 / 2,970    21.30 / 0       95 to 131
``eight_d2_c3``       not run          21.29 / 0       39 to 42
``eight_d2_c3_phy1``  not run          21.31 / 0       53
``eight_d3_phy4``     25.96 / 2,010    21.30 / 0       95 to 124
                      (head)
====================  ===============  ==============  ================

The old figures of the eight-node runs were taken with the same bench
outside its runner, but for ``eight_d3_c3_phy4``, which the runner now runs
by default: it failed on ``516239a`` through the runner (head chain delay
95 to 209 cycles) and on the 52-beat buffer alone (26.25 to 26.36). The
C = 1 run is a control, which passed before
too. The eight-node build takes about seven minutes, so the default set
takes about nine. The added flip-flops are about 2,440 for the local buffer
and 1,443 for the return buffer, by count from the RTL. The Chain depth
table of the specification was measured anew on ``6ecf62b`` with
``tests/round_trip/run.sh --delay`` at every delay up to 150 cycles. Its
round-trip rows from the last total to ``x(k)`` written (153 to 166 cycles,
the update's 13 to 45) were carried from release 2.0 and not measured
again. The update's arithmetic is unchanged, but with a deeper return
buffer it can take a message's totals earlier.

The AXI reset
-------------

The synchronizer's output falls with ``axi_rst_n``, between ``axi_clk``
edges, and was the synchronous reset of every AXI register and a term of
the ready outputs. Two of its loads, ``clear_toggle`` and ``clear_mask``,
could take the reset on different edges, and the core then cleared the
flags of the old mask. ``axi_unit_reset_n`` now samples the synchronizer
on ``axi_clk`` and resets the register file, and the response valids are
gated with it like the readies (``f3171df``).

======================================  ============================  ======================
after ``axi_rst_n`` falls               516239a                       mended
======================================  ============================  ======================
``AWREADY``, ``WREADY``, ``ARREADY``    with the pin, between edges   first ``axi_clk`` edge
``BVALID``, ``RVALID``                  first edge                    first edge
readies high after the release          second edge                   third edge
======================================  ============================  ======================

The outputs fall on the second edge if the pin falls inside the new
register's setup window. The bench of ``tests/reset`` runs one node as a
middle node in a burst, with ``ERRORS`` at 0x05 from real link overflows
after an odd number of ``ERRORS`` writes, and lets ``axi_rst_n`` fall at
eight phases of ``axi_clk``:

::

    516239a  FAIL handshakes: 152381 ps: awready changed to 0 between axi_clk edges, 170 ps after one
    516239a  FAIL loads: offset 1 ps: ERRORS after an AXI reset: read of 0x010 gave 0x00000000, expected 0x00000005
    mended   PASS handshakes
    mended   PASS loads

``loads`` holds ``clear_mask`` over the next edge wherever the register
file's AXI reset input changes between edges, as a late load of that net
would. It cannot model metastability of the new register, which has a
whole ``axi_clk`` cycle to settle before its loads sample it and is not
timed as such. The core synchronizer's only load is
``core_reset_center_n``. The four-state reset check (``make xcheck``)
passed before and after.

Layout
------

The mends changed the top's RTL and the package, which the tile reads too,
so both levels went through the whole flow again. The tile's netlist and
layout came out as release 2.0's (13,809 cells, the same figures in its
sign-off run). The top's trials ran ``make top-finish THREADS=8`` in
scratch worktrees with build folders of their own:

======================================  ==================  ============  ============  ========
RTL                                     stage reached       setup (ps)    hold (ps)     overflow
======================================  ==================  ============  ============  ========
``516239a`` (release 2.0, rebuilt)      finish              +7.6          +9.9          0
with ``f3171df`` and ``2f40c34``        finish              +5.3          +10.3         0
and the 52-beat local buffer            placement, then     +5.9 at       +7.8          2
                                        global route        global route
``6ecf62b``                             finish              +5.3          +10.1         0
======================================  ==================  ============  ============  ========

The third trial first stopped in placement, where the flow's bound of 6,000
flip-flops a scan chain was exceeded (``chain scan_in[24] of clk holds
6099 flip-flops, over 6000``). The bound only guards against a wrong
chain assignment, so it went to 7,000. The same trial then stopped at
global route with two gcell edges over by two tracks in the update's span
(x = 292 um, y = 54 to 60 um), where five of the update's clock gates had
moved in among 342 of its registers. The return buffer of the final RTL
moved that logic again, and its global route had no overflow. The
release run of ``6ecf62b`` rebuilt the last trial's final DEF of both
levels byte for byte.

Coverage after the mends
------------------------

The top sign-off's coverage of the release run lists the sequencer's stall
for a diagonal message's local room (``rtl/aeq_sequencer.sv`` line 1590)
as not reached: with 52 beats the locked bench's messages always find
room. The sequencer's unit bench, built with Verilator's line coverage on
``a20c946``'s RTL, does not reach it either. A trial scenario with every
stream beat waiting and local beats freed in 6% of cycles
(``c3_d2_local_slow``) reached it in 356 cycles, and all 56 checks passed,
but they passed as well on a copy of the RTL with the condition taken out.
Either another cause held the stall in the same cycles, or the line
guards a case that no run here makes; which of the two was not traced. The
scenario was not added, and the question stays open.
