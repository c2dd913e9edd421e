RTL timing fixes of the top
===========================

An earlier placement of the top at SS showed three groups of long paths in
the RTL: the chain interface's receive buffer (-136 ps), the sequencer's
memory read data into the broadcast register (-123 ps) and the update's
multipliers. We changed the RTL of ``aeq_chain``, ``aeq_sequencer`` and the
update so that each of these paths has fewer logic levels after its last
register. No cycle seen at a port or by another unit changes, except for the
one cycle noted for the update.

Changes
-------

=====================================  ==========================================  ==============================================
path                                   cause                                       change
=====================================  ==========================================  ==============================================
chain: ``reduce_count`` to the write   the room check and the 4-bit pointer        a one-hot slot register that already holds
enable of ``reduce_buffer``            decode fan out to 16 x 121 flip-flops       the room check, so the enable of an entry is
                                                                                   ``reduce_in_valid_q`` and one slot bit
chain: ``return_held`` through         the counter compares, the read pointer      flags kept beside the counters (room, waiting,
``reduce_fire`` to ``local_head``      increment and a 32:1 read all follow        credit held), two head candidates read from
and ``reduce_head``                    ``reduce_fire``                             the pointers alone, with one-hot bank and row
                                                                                   selects and write flags set a cycle early, and
                                                                                   ``reduce_fire`` picking between them last
chain: result packing into the         the diagonal packing mux sat after the      results are packed as they are taken, so the
local buffer                           result register, on the head path           buffer is written straight from registers
chain: ``return_buffer`` write         4-bit pointer decode after ``return_push``  one-hot write slot, as for the reduce buffer
sequencer: memory read data to         the read word was chosen by ``read_iter``,  selects for each memory and word position are
``bcast_data`` and ``lane_word``       then by the user index, then by source      decoded in the command stage and registered
                                                                                   with the operand, so the data pass one AND-OR
                                                                                   level
update: issue registers to the         a wire across the update and the            the arithmetic registers its inputs first, with
multipliers                            mantissa fanout to both parts               a copy of the mantissa for each part, so each
                                                                                   multiplier is one cluster
update: sum of the three products      the round constant was decoded from the     the constant is decoded a stage earlier and
                                       exponent in the same stage                  registered
update: operand slots                  slot, lane and word compares on the         the 18 slot-word enables are decoded a cycle
                                       enable of 2,448 flip-flops                  early and registered
update: ``symbol_ready``               the count adder followed the ready pin      a registered ``pending`` flag, and the next
                                                                                   count chosen by ``symbol_ready`` at the end
=====================================  ==========================================  ==============================================

The input registers add one cycle to the update's arithmetic (five stages),
so each ``x(k)`` is written, and each symbol beat leaves, one cycle later.
The unit testbench shows it in its frame-pace runs, where for example
``x(k) written 15 cycles after the last beat`` became 16. The workload still
runs at 32.00 cycles a subcarrier. The symbol outputs
were already registers with nothing between them and the pins, and they
stay so.

The pass-through bound of the chain is unchanged. The chain testbench reports
a worst of 3 cycles pin to pin on both links, as before::

    pin to pin with credit and partial waiting: reduce_out 916 beats, worst 3 cycles; return_out 1848 beats, worst 3 cycles
    18 passed, 0 failed

Results
-------

Both RTLs were synthesized alike and placed with the same floorplan and
placement scripts (the current ones, with the fenced rooms beside the spine).
Slacks are at SS with wires from the placement and ideal clocks.

==========================================  ==========  ==========
path (worst endpoint of the group)          before      after
==========================================  ==========  ==========
``reduce_buffer`` write                     +55.3       +114.8
``local_head``                              +19.2       +37.1
``reduce_head``                             +33.9       +56.1
``local_bank`` write                        +54.8       +91.5
memory read data to ``bcast_data``          +36.0       +42.3
memory read data to ``lane_word``           +89.9       +142.9
update products                             +12.8       +11.4
update sum of products (``rounded``)        +11.2       +10.0
``symbol_ready`` to the update              +23.2       +58.8
``symbol_*`` outputs                        +105.9      +109.1
worst register to register                  +6.2        +10.0
WNS                                         -2.3        -23.7
TNS                                         -2.3        -44.2
==========================================  ==========  ==========

==========================================  ==========  ==========
synthesis of the top                        before      after
==========================================  ==========  ==========
cells                                       90,224      88,981
registers                                   23,390      24,000
area (um2)                                  47,169.9    47,376.7
estimate at 678 ps                          met, 1 ps   met, 0 ps
estimate for a 500 ps period (525 ps)       -12 ps      +11 ps
==========================================  ==========  ==========

Synthesis sizes every path until its estimate just meets the clock, so at
678 ps the estimate shows no margin for either RTL. The latest path is an
update multiplier in both. To compare the RTLs we also synthesized both for a
500 ps period, which the estimate counts as a 525 ps clock. The RTL before
the changes missed it on the update's products, and the changed RTL meets
it::

    before: the clock of 525 ps is missed by 12 ps ... u_update.issue_mantissa[1][2] to ...g_part[1].low_product[25]
    after:  the clock of 525 ps is met with 11 ps to spare ... g_part[1].mantissa_0[4] to ...g_part[1].low_product[13]

With the earlier scripts, without the fences, the placed slack of these
paths moved by 100 ps and more between runs of nearly the same netlist, because
the repair buffers on each path (200 to 500 ps) depended on where its cells
fell. Only the logic part was comparable there, and it fell on every changed
path: from 266 to 193 ps on the ``reduce_buffer`` write, from 428 to 305 ps on
``local_head``, and from 156 to 80 ps of gates after the 240 ps of the
memory on ``bcast_data``.

Remaining paths
---------------

* The sequencer's estimate input (``estimate_valid`` to ``estimates_left`` and
  ``estimate_ready``) misses by 24 ps after, and by 2 ps before. It has four
  gates, and the rest is the wire from the south pins to the sequencer, so the
  fix lies in the placement of those registers.
* The update's product and sum stages close at about 10 ps only after
  repair, in both RTLs.
* The flat timing of the results of tiles 10 and 11 into the chain meets by
  66 ps or more, but the result row of the placement report stays over its
  330 ps share (464 ps after, 498 ps before).

Not checked
-----------

The changed top was not taken past placement, and the equivalence of its
netlist to the RTL was not proved here. The reset check of the top RTL
(``make xcheck``) passes with the new registers.
