Aletheia-EQ specification
=========================

Aletheia-EQ is one node of a daisy chain of up to eight uplink equalizer nodes
serving a 128-antenna radio. Each node receives the samples and channel
estimates of its own 16 antennas and solves for 12 users with three orders of
the Neumann series

    x(k+1) = x(0) + x(k) - D^-1 G x(k),   x(0) = D^-1 y_mf

where ``y_mf`` is the matched filter, ``G`` the Gram matrix and ``D`` its
diagonal, all summed over the nodes of the chain. Only vectors travel on the
chain. Every node forms its own partial matched filter, its partial Gram
diagonal and, for each order, its share ``G_n x(k)`` of the product. The reduce
link adds these shares node by node towards the tail, and the return link
carries the totals back to every node, where the iterate update computes the
next iterate. The last iterate, ``x(3)``, leaves on the symbol stream.

The block is a hard macro on ASAP7 at a 678 ps core clock (1.475 GHz), built
as twelve hardened tiles (one per user) under a top level that holds the
sequencer, the chain interface, the iterate update, the register file and
fourteen SRAMs.

This page defines what the block does. ``doc/interface.rst`` lists every port
and register with its timing, and ``doc/integration.rst`` says how to place the
macro in a chain.

.. contents::
   :local:
   :depth: 1

Sizes
-----

=============================  ======================================
item                           value
=============================  ======================================
antennas a node                16
users                          12
lanes a tile (``LANES``)       3 (the parameter accepts 1 to 3)
frame                          64 core cycles, one group of ``LANES``
                               subcarriers
broadcast word                 ``32 LANES`` bits of operands (96 at
                               three lanes) and a 30-bit control word
subcarriers a bundle           96 (eight resource blocks)
bundles a carrier (``C``)      1 to 18, a setting
chain depth (``D``)            1 to 4 frames, a setting, reset value 2
                               (3 for the longest chain, see Chain
                               depth)
throughput                     one subcarrier every 64/``LANES`` cycles
                               (21.33 cycles, 69 M subcarriers/s at
                               three lanes)
=============================  ======================================

At three lanes a 40 MHz carrier at 30 kHz spacing (1,272 used subcarriers,
14 bundles) takes 448 frames a symbol, 19.4 us against a 35.7 us symbol. At
two lanes it takes 672 frames, 29.2 us.

Number formats
--------------

All values are two's complement integers. A complex value is stored as its
real part in the low half and its imaginary part in the high half of its
field.

=====================  ======  ====================================================
quantity               bits    note
=====================  ======  ====================================================
sample ``y``           12      radio input, 4 antennas a 96-bit beat
estimate ``H``         12      radio input, 4 users a 96-bit beat
operand                16      a sample or estimate is sign-extended to 16 bits
Gram entry ``G_n``     16      stored in the tile memory
iterate ``x(k)``       16      Q4.11 (value = integer / 2048)
node partial           17      carried in a 20-bit field, sign-extended
chain sum              20      wraps, never saturates
reciprocal mantissa    16      unsigned
reciprocal exponent    5       unsigned, 0 to 18
=====================  ======  ====================================================

Two operations narrow a value:

* ``rhu(v, n) = floor((v + 2^(n-1)) / 2^n)``, rounding half up (towards plus
  infinity on a tie), for ``n >= 1``;
* ``satW(v)`` clamps ``v`` to ``[-2^(W-1), 2^(W-1) - 1]``.

Each is applied to the real and imaginary parts separately.

Arithmetic
----------

The reference model (``model/aeq_model.py``) implements exactly these rules.
Node ``n`` has estimates ``H[a][u]`` and, for subcarrier ``s``, samples
``y_s[a]``.

============================  ==========================================================
value                         definition
============================  ==========================================================
matched-filter partial        ``sat17(rhu(sum_a conj(H[a][u]) * y_s[a], 11))``
Gram entry                    ``G_n[u][v] = sat16(rhu(sum_a conj(H[a][u]) * H[a][v], 12))``
diagonal partial              ``sat17(rhu(sum_a |H[a][u]|^2, 11))``, real
product partial               ``sat17(rhu(sum_v G_n[u][v] * x_s(k)[v], 10))``
chain total                   sum over the nodes, wrapped to 20 bits
============================  ==========================================================

The sums are exact (at most 37 bits). With at most eight nodes every total
lies in ``[-2^19, 2^19 - 8]``, because each partial is clamped to 17 bits, so
the 20-bit sum never wraps and every node sees the true total.

The scale factors follow from keeping every iterate in Q4.11. The
matched-filter total ``t_mf`` and the diagonal total ``T`` are both the raw
sums divided by 2^11, the Gram entry is divided by 2^12, and the product
partial by a further 2^10, so ``G x(k)`` comes back on the scale of ``t_mf``.

Reciprocal
~~~~~~~~~~

For each user of each bundle the iterate update turns the diagonal total ``T``
into a mantissa and exponent:

* ``T' = T`` if ``T >= 1``, else ``T' = 1`` (a user with no energy);
* ``e = floor(log2(T'))``, 0 to 18;
* ``m = floor(2^(e + 15) / T')``, from 2^14 to 2^15.

The unit computes ``m`` by restoring division, one quotient bit a cycle.

Iterates
~~~~~~~~

With ``t`` the total on the return link for the user and subcarrier:

* ``x(0) = sat16(rhu(t_mf * m, e + 4))``;
* ``x(k+1) = sat16(x(0) + x(k) - rhu(t * m, e + 4))`` for ``k = 0, 1, 2``,
  where ``t`` is the total of ``G x(k)``; the sum is formed at full precision
  before the clamp.

The symbol of the user on that subcarrier is ``x(3)``.

Operation
---------

Bursts
~~~~~~

The block is idle after reset. Software writes the role, ``D`` and ``C`` into
``CONFIG`` and sets ``CONTROL.start``. The node then runs one burst and
returns to idle:

1. **Prologue.** The node loads the estimate set of bundle 0 and forms its
   Gram row in every cycle (no frames run yet), then sends the diagonal
   message of bundle 0.
2. **Frames.** Frame ``f`` (``f = 0, 1, ...``) runs five steps in 64 cycles:

   ==========  ======  ===========================================
   step        cycles  work
   ==========  ======  ===========================================
   MF          16      matched filter of group ``f``
   GX0         12      ``G x(0)`` of group ``f - D``
   GX1         12      ``G x(1)`` of group ``f - 2D``
   GX2         12      ``G x(2)`` of group ``f - 3D``
   spare       12      estimate load and Gram work of later bundles
   ==========  ======  ===========================================

   A step whose group does not exist (below 0, or past the last group) does
   nothing, and its cycles pass idle.
3. **Flush.** ``sample_last`` marks the last subcarrier of the burst, which
   ends a symbol. If that subcarrier is in group ``L``, frames ``L + 1`` to
   ``L + 3D`` run without an MF step, so the last groups finish with no new
   samples. The burst ends once the beat with ``symbol_last`` has been
   taken, which is after frame ``L + 3D``. Until then ``STATUS[0]`` reads 1
   and a ``CONFIG`` write or a start is refused, and ``BURSTS`` counts the
   burst when it ends.

Groups are numbered from 0 at the start of the burst. Group ``g`` holds
subcarriers ``g * LANES`` to ``g * LANES + LANES - 1`` counted from the start
of the burst, lane ``l`` taking subcarrier ``g * LANES + l``. A symbol has
``96 C`` subcarriers, ``96 C / LANES`` groups, and a group lies in bundle
``((g * LANES) mod 96 C) / 96``.

One estimate set is received for each burst: ``48 C`` beats, bundle by
bundle. Bundle 0 is loaded in the prologue and bundles 1 to ``C - 1`` in the
spare steps of the first symbol. Later symbols of the burst reuse the same
estimates and Gram rows, and no estimate work runs after the last bundle.

Spare work
~~~~~~~~~~

Spare work is one sequence of cycles, run in the spare step of each frame
(and in every cycle of the prologue): for each bundle ``b``, first its load,
then its Gram passes.

* **Load** takes ``12 / LANES`` cycles an antenna, ``L_c = 16 * 12 / LANES``
  cycles a bundle (64 at three lanes, 96 at two, 192 at one). For antenna
  ``a`` the three beats of the antenna are written as rows into the
  matched-filter memory, and user ``v`` is broadcast in lane ``v mod LANES``
  so that tile ``v`` can write it into its channel column. The estimate
  buffer holds two antennas, and each beat is freed by the last word that
  reads it (the word with user ``4j + 3`` of beat ``j``), so with its beats
  waiting an antenna loads in ``12 / LANES`` cycles without a stall.
* **Gram** runs ``3 * ceil(4 / LANES)`` passes of 16 cycles,
  ``G_c`` = 96 cycles at three or two lanes and 192 at one. A pass takes one
  row word of four users ``4j`` to ``4j + 3`` and gives each lane one of them
  (``ceil(4/LANES)`` passes cover the word); each cycle is one antenna. At the
  end of a pass each tile writes the finished entries of its Gram row.
* When the last pass of bundle ``b`` ends, each tile sends its diagonal
  partial and the node sends the **diagonal message** of bundle ``b``.

With bundles ``b >= 1`` done in the spare steps, the Gram work of bundle
``b`` ends in spare cycle ``b * (L_c + G_c)`` of the sequence, which lies in
frame ``f_b = ceil(b (L_c + G_c) / 12) - 1``. At three lanes that is
``ceil(40 b / 3) - 1``, so frame 13 for bundle 1 and 26 for bundle 2
(``16 b - 1`` at two lanes).

Messages
~~~~~~~~

Every node runs the same schedule on the same subcarriers, so the n-th beat on
a link belongs to the n-th message of the schedule on every node. ``D`` and
``C`` may change between bursts without a reset, but only on every node of
the chain together. The
messages of a burst, in order, are:

1. the diagonal message of bundle 0;
2. for each frame ``f``: MF(``f``), GX0(``f - D``), GX1(``f - 2D``),
   GX2(``f - 3D``), each if its group exists, then the diagonal message of
   bundle ``b`` if ``f = f_b`` for some ``1 <= b < C``.

A vector message has ``4 LANES`` beats (12 at three lanes): for each lane in
turn, four beats of three users (``3j`` to ``3j + 2`` in beat ``j``). A user's
value takes 40 bits (real part in ``[40i+19:40i]``, imaginary part in
``[40i+39:40i+20]`` for the ``i``-th user of the beat). A diagonal message
has two beats of six 20-bit real values (user ``6j + i`` at ``[20i+19:20i]``
of beat ``j``).

The framing bit ``_first`` is set on the first beat of the MF message of the
first group of each symbol, and on no other beat.

Chain roles
~~~~~~~~~~~

=======  ====================================================================
role     behaviour
=======  ====================================================================
single   no link is used; each local partial is its own total
head     sends its partials on ``reduce_out``; totals arrive on ``return_in``
middle   adds ``reduce_in`` to its partials and sends the sums on
         ``reduce_out``; forwards ``return_in`` to ``return_out`` as
         received, framing bit included, and keeps a copy
tail     adds ``reduce_in`` to its partials; the sum is the total, which it
         sends on ``return_out`` and keeps
=======  ====================================================================

Ports that a role does not use are held at zero (outputs) and ignored
(inputs), and their credits are neither sent nor used. The role may change
only across a core reset, because credits are not sent again at a later
start.

Credit links
~~~~~~~~~~~~

Each link carries 120-bit beats with ``_valid`` and ``_first`` one way and a
one-cycle ``_credit`` pulse the other way. A receiver has a buffer of 16 beats
and returns one credit for each beat that leaves it. A sender starts with no
credit, adds one for each credit pulse and spends one for each beat.

* A receiver sends its 16 initial credits as 16 pulses, on the pins 2 to 17
  cycles after the first ``start`` that follows a core reset (the role is
  decoded in the cycle after the start). Every node of a chain must therefore
  be out of reset before any node is started. Credits are not sent again at
  later starts; the buffers empty at every burst end. A middle or tail node
  can read idle while totals of its burst still wait for ``return_out``
  credits, and they leave before any beat of its next burst.
* A receiver sends at most one credit pulse a cycle; credits it owes wait
  their turn and are never lost. A sender counts every credit pulse from the
  end of its reset, whatever its role, so a neighbour that is started first
  loses nothing.
* A return entry is freed once it has been forwarded (middle and tail) and
  taken into the register that offers it to the update. Forwarding never
  waits for the update.
* A beat that arrives while the receiver's buffer is full sets the sticky
  flag ``ERRORS.*_overflow`` and is dropped.
* The reduce receiver checks ``reduce_in_first`` against the first bit of the
  local partial that it adds it to; the update checks ``return_in_first``
  against the message it expects. A mismatch sets ``ERRORS.*_misframe``; the
  beat is still used.
* A beat passes through a node in at most 3 cycles, pin to pin, on both links
  whenever a credit is held and, on the reduce link, the matching local
  partial is waiting. At the tail the same bound holds from ``reduce_in`` to
  ``return_out``. The chain interface never waits for the global stall.
* The sum carries the local partial's framing bit; a misframed ``reduce_in``
  beat is still added. Link data and framing bits are zero whenever their
  valid is low.

A core reset of one node breaks the order of the whole chain, so every node
of a chain must be reset together and then started at a symbol boundary (the
start of a burst).

Global stall
~~~~~~~~~~~~

The sequencer owns one stall register. When it is set, every register of the
frame pipeline (the sequencer's issue stage, the broadcast registers at the
top and every stalled register in the tiles) holds its value in the next
cycle. There is no skid buffer. The chain interface and the iterate update
never stall.

The stall is decided one cycle ahead, at the start of each step, and, during
estimate load, at the start of each antenna. The step waits while:

* MF: the sample buffer does not hold every beat of the group;
* GX0, GX1, GX2: ``x(k)`` of the step's group is not yet written;
* any step that sends a message: the local partial buffer has no room for the
  whole message. Room is reserved at the word of the message's last op, not at
  the start of the step: reserved at the step start, the room of two messages
  still inside the stalled tile pipelines could never be freed, and the node
  would hang;
* GX2: the symbol buffer has no room for the group (reserved at issue);
* load: the estimate buffer does not hold the antenna's three beats.

When the cause clears the stall is held for one more cycle, the restart
cycle, so every stall lasts at least two cycles.

Memories behind the stall
~~~~~~~~~~~~~~~~~~~~~~~~~

A memory read is a pipeline stage of its own. In the first stall cycle the
memory returns a word that the stalled register after it does not take. So,
while the stall is set, each tile drives its memory with a held copy of the
previous command, and the memory re-reads the owed word in the last stall
cycle. A stalled write repeats the same word to the same address.

The two in-flight memories are shared by the sequencer and the update. Their
port cycles follow a slot table indexed by the frame cycle, which stops with
the frame. The sequencer's slots are fixed by the schedule, and the update
takes every cycle that the sequencer leaves free. While the stall is set the update has every cycle
but the restart cycle, in which the sequencer re-reads its owed word.

Chain depth
~~~~~~~~~~~

Each GX step of a group starts ``D`` frames after the group's previous step
and waits until the update has written the iterate that it multiplies,
which is formed from the totals of that previous step. ``D`` must therefore
cover the round trip of a message at the node whose totals come back last,
which is the head. A round trip longer
than ``D`` frames stalls the head, and through the links the rest of the
chain. The results stay exact, but throughput drops.

The node bounds its own pass at 3 cycles on each link (Credit links). Up to
four cycles of PHY latency a hop are allowed each way
(``doc/integration.rst``, Building a chain). A beat from the head of ``N``
nodes crosses ``2 (N - 1)`` hops and passes ``2N - 3`` nodes, because the
middle nodes forward it on both links and the tail turns it round. So the
chain delay at the head, from its ``reduce_out`` pin to its ``return_in``
pin, is at least ``3 (2N - 3) + 2 (N - 1) P`` cycles for ``P`` cycles a hop.
It is longer where a middle node holds a total for a return credit, which
comes back only once the node upstream has freed the entry, that is once
that node's update has taken the total. For eight nodes the bound is
39 + 14 ``P``, so 95 cycles at four cycles a hop. Eight real nodes at
``C = 3`` measured 39 to 42 cycles at ``P = 0``, 53 at ``P = 1`` and 95 to
131 cycles (117 on average) at ``P = 4`` (``tests/chain/run.sh``). The cases
of the model's generator take ``P = 0``, which gives 21 cycles for node 3 of
eight.

The round trip at three lanes, counted from the last op of a step, for the
head of eight nodes with four cycles a hop at the bound of 95 cycles:

============================================  ===============================
event                                         cycles after the last op
============================================  ===============================
first beat of the message on ``reduce_out``   15
last beat on ``reduce_out``                   26 (12 beats, one a cycle, 22
                                              at two lanes)
last total on ``return_in``                   121 (26 + 95)
``x(k)`` written by the update                153 to 166
first op of the group's next step             ``64 D + 1``
============================================  ===============================

The update needs 13 to 45 cycles after the last total. How long it takes
depends on the frame cycle at which the totals land. On this chain it
took 32 to 45 cycles. ``D = 2`` gives 129 cycles, which is short of the 166
cycles, so the node stalls (24.13 cycles a subcarrier on the testbench).
``D = 3`` gives 193 cycles and leaves at least 26 cycles to spare. The
testbench then counts no stall but the first antenna's five cycles and
21.25 cycles a subcarrier, and eight real nodes, whose totals took up to
131 cycles, ran at 21.30 at most with no stall after the first symbol. The longest
chain must therefore run at ``D = 3``. The reset value of 2 covers chains
whose head sees a chain delay of up to 57 cycles, for example eight
directly wired nodes or eight nodes with one cycle a hop (53 cycles). From
52 cycles the first GX0 step of a burst waits for ``x(0)``, 7 cycles at 57.

The symbol buffer holds a group's room from its GX2 step until the group's
last symbol beat leaves. On the longest chain that takes at most 187
cycles. The next group to need the same room starts its GX2 step three
frames (192 cycles) later, so three groups are enough at ``D = 3``. From
a chain delay of 137 cycles the hold grows by a frame and the symbol room
stalls the node, at ``D = 4`` as at ``D = 3``, which is why ``D = 4`` gains
almost nothing.

The testbench figures were taken on a head case of eight nodes (``C`` = 2,
three symbols) at every chain delay from the bound up to 150 cycles, with
``tests/round_trip/run.sh`` and its ``--delay``, on the RTL of release 2.1.
Stalls are counted from the start, as the ``STALLS`` register reads at the
end of the burst, and take in the five cycles in which the first antenna of
the prologue waits for its beats. The first column is the longest delay at
which no other stall cycle is counted. The throughput is the testbench's
figure, counted from the first symbol beat of the second symbol to the
first beat of the last group. Over the whole burst, the first symbol
included, it is higher.

=====  ====================================  =================================
``D``  no stall but the first antenna's up   throughput within 21.34 up to
       to
=====  ====================================  =================================
2      51 cycles (12 stall cycles at 57)     75 cycles (22.60 at 76)
3      115 cycles                            136 cycles (21.49 at 137)
4      134 cycles                            136 cycles (21.49 at 137)
=====  ====================================  =================================

Between the two columns the extra stalls fall in the first symbol of the
burst. These counts assume that every node starts its burst in the same
cycle. A node that starts later delays every total by as much, and the
margin at ``D = 3`` must absorb it.

Units
-----

Sequencer (``aeq_sequencer``)
    Sample and estimate input buffers, the frame schedule, the broadcast to
    the tiles, the tile memory commands, the global stall, the port
    arbitration of the in-flight memories, and the message descriptors for
    the chain interface and the update.

Tile (``aeq_tile``, twelve)
    A registered broadcast input, ``LANES`` lanes of complex 16 x 16
    multiply-accumulate with a data accumulator and a Gram accumulator each,
    narrowing, a result port that sends one complex value a cycle, one lane
    after another (three cycles a message at three lanes), and the port of
    its own memory. The stall enters on one pin and drives the
    enables of the tile's clock gates.

Chain interface (``aeq_chain``)
    Four credit ports, the reduce adders, the return pass-through with a
    copy to the update, and the local partial buffer. The buffer holds one
    frame of messages (four vector messages and a diagonal one) in whole rows
    of its four banks, 52 beats at three lanes.

Iterate update (``aeq_update``)
    The reciprocal unit, the iterate arithmetic (three users a cycle), the
    return buffer of two messages, and the symbol buffer of three groups with
    the symbol output port.

Register file (``aeq_regs``)
    AXI4-Lite slave on ``axi_clk``; sticky flags and counters kept in the
    ``clk`` domain.

Memories
--------

==================  ===========================  =====  ==================================
instance            macro                        count  contents
==================  ===========================  =====  ==================================
tile memory         ``fakeram_256x64``           12     channel column and Gram row of
                                                        every bundle of the carrier
matched-filter      ``fakeram_256x128``          1      estimate rows of the bundle being
memory                                                  loaded, ``x(0)`` of groups in flight
iterate memory      ``fakeram_256x128``          1      ``x(1)``, ``x(2)`` of groups in
                                                        flight, reciprocals of every bundle
==================  ===========================  =====  ==================================

Each macro sits behind its wrapper (``aeq_sram_256x64``, ``aeq_sram_256x128``).
A read returns its word in the cycle after the address is taken.

Tile memory (64-bit words), bundle ``b``:

===================  ==========================  ====================================
address              word                        contents
===================  ==========================  ====================================
``14 b + w``         channel column, w = 0..7    ``H[2w][u]`` in [31:0], ``H[2w+1][u]``
                                                 in [63:32]
``14 b + 8 + w``     Gram row, w = 0..5          ``G_n[u][2w]`` in [31:0],
                                                 ``G_n[u][2w+1]`` in [63:32]
===================  ==========================  ====================================

Matched-filter memory (128-bit words):

===========================================  ==========================================
address                                      contents
===========================================  ==========================================
``3a + j`` (0 to 47)                         estimate row: users ``4j..4j+3`` of
                                             antenna ``a``
``48 + 3 (LANES (g mod 16) + l) + w``        ``x(0)`` of lane ``l`` of group ``g``,
                                             users ``4w..4w+3``
===========================================  ==========================================

Iterate memory (128-bit words):

===========================================  ==========================================
address                                      contents
===========================================  ==========================================
``3 (LANES (g mod 16) + l) + w``             ``x(1)``, then ``x(2)``, of lane ``l`` of
                                             group ``g``, users ``4w..4w+3``
``160 + 2b + h``                             reciprocals of users ``6h..6h+5`` of
                                             bundle ``b``: user ``i`` at
                                             ``[21i+20:21i]``, exponent in the top 5
                                             bits
===========================================  ==========================================

A 128-bit vector word holds four users, user ``i`` at ``[32i+31:32i]``.

At most ``3D + 1`` groups are in flight, so a ring of 16 group slots is never
overrun; the message order also guarantees that ``x(3)`` of group ``g`` is
formed before ``x(0)`` of group ``g + 16`` is written.

A group's iterate takes three words a lane, so every iterate of a group is
``3 LANES`` words (9 at three lanes). The sequencer reads ``x(0)`` once for
GX0 and ``x(1)`` and ``x(2)`` once each for GX1 and GX2. The update writes each
of ``x(0)``, ``x(1)`` and ``x(2)`` once, and reads ``x(0)`` for each of the
three GX messages, ``x(1)`` for GX1 and ``x(2)`` for GX2.
The tile memory traffic does not depend on the lanes. Port cycles a frame at
three lanes:

=================  ===================================  ==============================
memory             sequencer                            update
=================  ===================================  ==============================
tile memory        8 MF reads, 18 GX reads, up to 12    none
                   spare accesses
matched-filter     9 ``x(0)`` reads, up to 12 spare     9 ``x(0)`` writes, 27 reads
                   accesses
iterate            18 reads                             18 writes, 18 reads,
                                                        reciprocal reads
=================  ===================================  ==============================

This leaves the matched-filter memory idle in at least 7 cycles of 64 and
the iterate memory in up to 10, less the reciprocal reads. The counts were
taken from the workload run of the testbench (every steady frame of
``middle8_c2``). At two lanes they are 6, 6 and 18 on the matched-filter
memory and 12, 12 and 12 on the iterate memory.

Clocks, resets and modes
------------------------

``clk`` is the core clock, 678 ps. ``axi_clk`` is ``clk`` divided by two
outside the block, with rising edges on every other rising edge of ``clk``;
its pin may lead or lag ``clk`` by up to 50 ps. Every path between the two
domains is therefore timed, and no synchronizer is needed: the register file
reads core flags over timed paths, and a command bit from the AXI domain
reaches the core as a pulse of one core cycle. A start reaches the core four
``clk`` cycles after the edge at which the slave takes the ``CONTROL`` write
(the later of its address and data), so the 16 initial credit pulses are
sampled on the pins at the 6th to the 21st ``clk`` edge after that edge.

In scan shift mode (``shift``) the divider outside is bypassed, both clocks
are 5 ns clocks on their own pins, ``scan_en`` is held high, and each clock
domain has chains of its own: two in every tile, five for the top's core
registers and one for its AXI registers. The clock gates' test enable is
``scan_en``.

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low and asynchronous at
the pin. Each passes a two-flop synchronizer in its own domain, whose flops
are cleared at once by the pin. The synchronizer's output falls between
edges, so it loads one register only, and register stages of the same domain
(one on ``axi_clk``, two on ``clk``) carry the reset on. Every register of a
domain therefore takes the reset on the same edge, and resets synchronously.

==============  ===================  ==========================================
reset           minimum low time     clears
==============  ===================  ==========================================
``rst_n``       16 ``clk`` cycles    the core: sequencer, tiles, chain, update,
                                     core flags and counters, the core copies
                                     of role, ``D`` and ``C``, credits
``axi_rst_n``   8 ``axi_clk``        the AXI slave and the software copy of
                cycles               ``CONFIG``; the core runs on
==============  ===================  ==========================================

No port accepts a transfer while the logic behind it is in reset:
``sample_ready``, ``estimate_ready`` and the credit outputs stay low in a core
reset, and the AXI ready outputs stay low in an AXI reset.

Clock gating
------------

A group of registers that load on one enable takes its clock through a
clock gate (``aeq_clock_gate``, with the enable latched while the clock is
low) in place of a hold multiplexer, where that saves power on the
workload. The rule is that the group holds at least eight bits and that its
width times the share of cycles in which its enable is low comes to at
least four. A gate and its latch cost about as much clock power as four
registers clocked on every cycle, so an eight-bit group pays where its
enable is low half the time or more. The enable is measured on the RTL in
the testbench's workload run.

The gate's enable takes in the synchronous reset where the group has one
(``enable || !rst_n``), and its test enable is ``scan_en``, so scan shift
reaches every gated register. A group keeps its multiplexers where its
enable is a deep function, such as a pointer sum, a wide compare or a long
select, because a gate's enable is timed to the gate's own clock pin, which
sees the edge up to 80 ps before the registers, with about 65 ps of setup.
An input port's valid may drive a gate, since its budget leaves most of the
cycle.

=============  =====  =============  =========================================
unit           gates  bits gated     left on multiplexers
=============  =====  =============  =========================================
sequencer      46     4,237          counters and selects under eight bits
chain          41     11,025         the row selects within each bank of
                                     the local buffer, whose row enable picks
                                     the write row or the next and compares
                                     it; the bank is gated on its fill flag
update         139    12,940         ``symbol_data`` (96 bits), whose enable
                                     takes ``symbol_ready`` late in the
                                     cycle, and the pointers whose enables
                                     are compares of counts
register file  8      172            the AXI side's copy of ``CONFIG``, whose
                                     enable is the whole write decode
tile           27     2,826          none: every register of a tile is gated
=============  =====  =============  =========================================

The counts are taken from the synthesized netlists of release 2.1 at three
lanes. Each gate's clock output is followed to the registers it drives. At two lanes the
sequencer had 38 gates (3,003 bits), the update 102 (8,631) and the tile 24
(2,145).

The tile's gates stand as they were; its lanes' sums are gated on their
accumulate flags, which are high in about four cycles of five.

Timing budgets
--------------

Every path between the top and a tile is split into the top's share, from a
top register (or the memory's clock) to the tile pin, and the tile's share.
Both levels' constraints hold the same table of the top's shares, counted
from the mean clock arrival at the registers, with 120 ps of skew across the
hierarchy and 20 ps of setup uncertainty. The tile's constraints give each
of its inputs the top's share as its outside delay, so the tile is held to
what is left. Its result outputs get the top's share and the 120 ps of skew,
so the tile is held to its own share of that row and cannot spend the
top's. The top's placement and finish stages report each row against its
share, the flow's gate fails on a row over it, and the flat timing of the
whole macro holds the sum.

=====================================  =========  ==========  ====================================
path                                   top share  tile share  note
=====================================  =========  ==========  ====================================
stall register to tile pin             250 ps     the rest    then to the clock-gate enables
                                                              (setup about 65 ps), and through the
                                                              memory re-read multiplexer to the
                                                              memory
broadcast register to tile pin         330 ps     the rest
tile result pin to chain register,     400 ps     138 ps      register to pin in the tile
with setup
memory clock to tile read-data pin     320 ps     the rest    240 ps of it the macro (218 ps with
                                                              the 10% derate of its typical view)
tile command pin to memory, with its   200 ps     the rest    the memory stands beside its tile
setup                                                         (a wire of a few um and 50 ps setup)
=====================================  =========  ==========  ====================================

The result row was first split 330 and 120 ps. On the layout the chain's
registers lie in the band, up to three rows of tiles south of the farthest
tile, and a result reaches them through the chain's beat select and the
fan-out of its load enables. On the routed top of commit ``efa3aa8`` that
part read 455.2 ps at its worst tile, about 110 ps of it hold buffers that
the routed layout no longer needed, and the tile's own part (clock to
output of its result register, an inverter and the port buffer) 167 ps.
The row is therefore split 400 and 138 ps, which keeps its sum with the
skew and the uncertainty at the 678 ps cycle: 400 + 138 + 120 + 20.

The stall path is the tightest: it must reach every tile's clock gates and,
through each tile's multiplexer, every tile memory in the same cycle. With
250 ps to the pin and 200 ps from the tile's command pin to the memory, the
tile has about 200 ps for its multiplexer and the buffer that drives its 74
selects.

Port budgets outside the macro are those of ``doc/interface.rst``.

Floorplan
---------

The macro is a 4:3 rectangle, 397.872 x 298.080 um at three lanes. A tile
is 54.216 x 68.040 um (its cells at 68% after the scan swap; 46.44 x
57.24 um at two lanes). Each of the three rows of the array runs,
west to east, memory, tile, tile, memory, spine, memory, tile, tile, memory:
tiles abut tiles across one channel, the outer memories face the die edge,
the inner ones the spine, and every memory turns its pin edge (all its pins
are on one side, on M4) to its own tile. The tiles west of their memory are
mirror images of the others, so their memory pins face it too. Channels are
at most 12 um. The two 256 x 128 memories stand stacked in the spine, the
matched-filter memory facing west and the iterate memory east.

The top's logic fills a band along the south edge, west to east: the
register file, the chain interface behind the link pins, the sequencer under
the spine (below the pins of the in-flight memories that it drives for
itself and for the update) and the update. The band is 78 um tall, because the top's logic came to about
90,000 cells against the 35,000 of the first estimate (runs/lanes.rst), and
at three lanes it is what the 4:3 outline leaves under the three rows of
tiles. The rooms left beside the memories and above the spine stack are
fenced for top logic: the operand stage, the broadcast registers and the
first reset stage stand in the four spine-side rooms of the first two rows,
and each tile's reset copy under its tile's reset pin. Each side of the
spine has its own stall register and its own copy of the broadcast
register, loaded in the same cycle. The stall registers are fixed where the
spine channels cross the channel between the first and second rows, so the
farthest tile pin on a register's side is about 219 um away. The stall and
each broadcast bit reach the tiles of a side through a root cell at the
register and one buffer over that side's pair of tile columns, in the
channel between the first two rows, routed on M6 and M7.

The 788 pins of the streams and links stand on the south edge, west to east
reduce link, return link, samples, estimates and symbols, each group over
the unit behind it; within a link, input and output bits of the same index
stand side by side, so each adder slice sits at its own pins. AXI, clocks,
resets and scan stand on the west edge.

Tiles route on M1 to M5 (M2 to M5 for signal wires, M1 only to reach pins)
with M1 and M2 rails and M5 straps; their supply pins are on M5. The top
routes up to M7, so its long nets run on M6 and M7 over the tiles; it has
M5 and M6 straps, grids over the memories and the tiles, and M7 straps whose
ends are its supply pins. Static drop is shared out as 1% in a tile and 2%
at the top, with 4 mW for each memory.

Clock distribution
------------------

``clk`` enters on the west edge in the band, and two trees leave its pin.
The first feeds the twelve tiles' clock pins by a plan of our own: a root
beside the pin, a repeater halfway along the band, a center buffer in the
west spine channel at the height midway between the rows of tile pins, one
buffer for each side of the spine in each row, in that side's spine
channel, and one buffer beside each tile's pin, which also drives the
buffer of the tile's own memory. Every tile passes the same five cells, of
SLVT buffers, over wires that differ by a few tens of um, and each tile's
own buffer is sized to bring its registers to the mean. The farthest tile
pin lies about 530 um from the clock pin at three lanes, so these feeds and
the tile's own tree (SLVT as well) set the latency of the whole macro.

The second tree is built by the router's tree builder over the top's
registers and clock gates, below a root beside the pin, and is padded at
that root with buffers of its own kind until its registers' mean meets the
tiles'. The spine memories hang on it at the mean.

``axi_clk`` enters beside ``clk``. Its small tree is lengthened at its root
by a trunk of the same buffers as ``clk``'s, 60 um apart, out along the
band and back, until its registers' mean meets ``clk``'s, so that both are
wire and cells in like shares and follow each other from SS to FF.

The aims, on the finished layout at SS: the mean ``clk`` arrival at the
top's port registers at most 380 ps, each tile's registers within about
10 ps of the top's mean, ``axi_clk`` within 20 ps of ``clk``, skew across the
hierarchy within 120 ps, and no more than two delay buffers added to a
tile's feed by the ECO stage.
