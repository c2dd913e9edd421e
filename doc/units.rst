Aletheia-EQ unit boundaries
===========================

This page fixes the signals between the units of ``aeq_top``, so that each
unit can be written and tested on its own. Types and constants are in
``rtl/aeq_pkg.sv``. All units run on ``clk`` and take ``rst_n`` as a
synchronous, active-low reset that is already synchronized.

Sequencer to tiles
------------------

The sequencer drives one broadcast word a cycle into a register at the top,
which feeds every tile: ``bcast_data`` (lane ``l``'s operand B in
``[32l+31:32l]``, real part low) and ``bcast_ctrl`` (``bcast_ctrl_t``). Each
tile registers both at its input. While ``stall`` is high the top's broadcast
register and every stalled register of the tile hold. The tiles east of the
spine (2, 3, 6, 7, 10 and 11) take ``stall_copy``, ``bcast_data_copy`` and
``bcast_ctrl_copy``, registers of the sequencer loaded in the same cycle as
``stall``, ``bcast_data`` and ``bcast_ctrl``, so that each side of the
array has its own trees (``doc/spec.rst``, Floorplan).

===============  ==========================================================================
field            meaning in the tile
===============  ==========================================================================
``op_valid``     every lane multiplies A by its B and adds the product to an accumulator
``op_gram``      0: the data accumulator, 1: the Gram accumulator
``op_first``     the product starts a new sum
``op_last``      the sum is complete: narrow it as ``op_kind`` says
``op_conj``      use conj(A)
``op_half``      A is the low (0) or high (1) half of the A word
``op_kind``      ``KIND_MF``: rhu 11, sat17, to the result port; ``KIND_GX``: rhu 10, sat17,
                 to the result port; ``KIND_GRAM``: rhu 12, sat16 into the Gram staging
                 entry ``gram_v + l`` of lane ``l``, and where ``gram_v + l`` is the tile's
                 own user, rhu 11, sat17 of the real part into the diagonal register
``gram_v``       on a GRAM ``op_last``: lane 0's user, any user whose lane entries exist; on
                 a write with ``mem_sel`` = 1: the staging word (0 to 5) to write; ignored
                 in other words
``mem_en``       a memory access at ``mem_addr``
``mem_we``       it is a write
``mem_sel``      write data: 0 the estimate staging word, 1 the Gram staging word
``est_valid``    capture an estimate: if ``est_group`` equals the tile's user divided by
                 ``LANES``, lane (user mod ``LANES``)'s operand goes into half ``est_half``
                 of the estimate staging word
``diag_emit``    send the diagonal register on the result port (real part, imaginary 0)
===============  ==========================================================================

Timing rules, counted in broadcast words. Word ``c`` is the cycle in which
word ``c`` stands on the tile's broadcast pins, that is, in the top's
broadcast register.

* A read in word ``c`` loads the tile's A word register in time for the op of
  word ``c``; later ops use the most recent A word.
* A write in word ``c`` writes the staging word as it stands after the
  captures of words up to ``c - 1``, and the Gram entries of a GRAM
  ``op_last`` in word ``c'`` with ``c >= c' + TILE_STAGE_LATENCY``.
* The first result of an ``op_last`` (MF or GX) in word ``c`` is on the result
  port in word ``c + TILE_RESULT_LATENCY``, lane 0 first, one lane a word. A
  ``diag_emit`` in word ``c`` puts the diagonal on the port in word
  ``c + TILE_RESULT_LATENCY``. Two results never meet on the port because the
  sequencer spaces them.
* A ``diag_emit`` in word ``c`` sends the diagonal as the GRAM ``op_last``
  words up to ``c - 1`` left it.
* An ``op_last`` narrows the accumulator that its kind names (MF and GX the
  data accumulator, GRAM the Gram accumulator), so ``op_gram`` agrees with
  ``op_kind`` in that word.
* A reset of one word clears the tile, and no result leaves after it.
* Words pass only while ``stall`` is low; a stalled word is not counted.

``bcast_user`` (4 bits) is tied at the top to the tile's user index.

Tile to memory and chain
------------------------

========================  ===  ===========================================================
signal                    dir  meaning
========================  ===  ===========================================================
``mem_en``, ``mem_we``    out  to the macro's ``ce_in``, ``we_in``
``mem_addr[7:0]``         out
``mem_wdata[63:0]``       out
``mem_rdata[63:0]``       in   the word read in the previous cycle
``result_valid``          out  a result is on ``result_data``; the chain takes it only
                               while ``stall`` is low
``result_data[39:0]``     out  real part in [19:0], imaginary part in [39:20]
========================  ===  ===========================================================

Sequencer to chain
------------------

========================  ===  ===========================================================
signal                    dir  meaning
========================  ===  ===========================================================
``local_push``            out  one message was issued whose results will reach the chain,
                               in issue order
``local_kind``            out  0: a vector message (``LANES`` results from every tile),
                               1: a diagonal message (one result from every tile)
``local_first``           out  the message's first beat carries the framing bit
``local_freed``           in   pulse: one beat left the local partial buffer
========================  ===  ===========================================================

The sequencer pushes a message's descriptors, and reserves room for the whole
message in the chain's local partial buffer (``LOCAL_DEPTH`` beats), at the
word of the message's last op (``op_last``, or ``diag_emit`` for a diagonal
message), so the buffer never overflows. The tile's diagonal register is valid
``TILE_STAGE_LATENCY`` words after the last op of the bundle's last Gram pass.

Sequencer to update
-------------------

The sequencer pushes a ``descriptor_t`` for every message at the word of its
last op (``desc_push``), in message order; the update pops one for every message that
returns. ``kind`` is a ``message_kind_t``, ``slot`` is the group number mod 16,
``bundle`` the group's bundle (for a diagonal message, its bundle),
``first`` is set for the MF message of a symbol's first group, and ``last``
for messages of the burst's last group.

========================  ===  ===========================================================
signal                    dir  meaning
========================  ===  ===========================================================
``xk_done[2:0]``          in   pulse: ``x(k)`` of one more group is written (bit ``k``), in
                               group order
``symbol_freed``          in   pulse: one group's room in the symbol buffer is free again
========================  ===  ===========================================================

In-flight memory ports
----------------------

The sequencer drives both in-flight macros (``mf_*`` and ``it_*``: ``en``,
``we``, ``addr[7:0]``, ``wdata[127:0]``) and reads their ``rdata``. The update
asks for the port with ``upd_mf_en``, ``upd_mf_we``, ``upd_mf_addr``,
``upd_mf_wdata`` (and ``upd_it_*``). ``upd_mf_grant`` is high in every cycle
that the sequencer leaves free; it is a register output and does not depend
on the update's request. An access is made in a cycle where the request and
the grant are both high, and a read's word is on ``mf_rdata`` in the next
cycle. The update holds a request until it is granted.

Chain to update
---------------

========================  ===  ===========================================================
signal                    dir  meaning
========================  ===  ===========================================================
``total_valid``           out  a total beat is offered
``total_first``           out  its framing bit
``total_data[119:0]``     out
``total_ready``           in   the update takes the beat; the chain frees the entry once
                               the beat is also forwarded
========================  ===  ===========================================================

Register file and core
----------------------

``aeq_regs`` gives the core ``cfg_role``, ``cfg_depth``, ``cfg_bundles`` (the
core copies, loaded at a start) and ``start`` (one core cycle). It takes
``running``, ``credits_sent``, ``burst_done``, ``stall``, ``symbol_sent`` (one
pulse a subcarrier) and the error pulses ``reduce_overflow``,
``reduce_misframe``, ``return_overflow``, ``return_misframe`` and
``sample_framing``.
