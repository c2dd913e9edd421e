Equivalence of the netlists to the RTL
======================================

``make equiv-tile`` and ``make equiv-top`` prove the netlist of the level's
furthest stage (``8_finish.v``, else ``4_place.v``, else ``1_synth.v``, or
``NETLIST=...``) equal to the RTL; the top goes through its synthesized
netlist in two steps, as below. Synthesis writes the reference of the RTL
and its own stages, which guide the proof. The scan outputs are taken off the
reference and off a copy of the netlist, and ``scan_en`` is held at 0, so the
chains stitched after synthesis are not part of the claim. The scan shift
simulation covers them. Registers are free (not paired by name), every
clock of the level is listed, and the top names both resets, held for 16
cycles. Only a proof passes. A difference or no answer within the budget
(30 minutes a part) fails.

Tile
----

The tile is proved as one design.

=================================  ======  ======  ===================================
netlist                            cells   result  note
=================================  ======  ======  ===================================
``1_synth.v``                      9,970   PASS    2.4 s
``4_place.v``                              PASS    2.6 s, 521 tap cells dropped
``8_finish.v``                             PASS    2.5 s, 10,015 physical cells dropped
``8_finish.v``, one XOR as XNOR            FAIL    difference found, 15 s
=================================  ======  ======  ===================================

The first runs, on an earlier placed and synthesized tile, passed in the
same way, and so did the tile built while the design had three lanes. At
three lanes the reference held an x from an array index, so that proof took
x as a don't care. At two lanes the reference holds no x. The altered copy
turns ``_12324_`` into an XNOR. The checker finds a difference at
``result_data[1]`` and the target fails::

    equivalence of aeq_tile: FAIL (exit 1, log build/checks/demo-xnor/equiv-aeq_tile/aeq_tile/equivalence.log)
    equivalence of aeq_tile: FAIL (aeq_tile)

Top
---

The top was first tried as one design on a synthesized top from a trial
build (77,000 cells, with a stand-in for the chain interface). Without the
resets the checker gave no answer and asked for them. With both resets named
it searched for 41 minutes and stopped with its budget used up, with no
answer (exit 2). Pairing registers by name, or searching only for moved
registers, gave no answer either.

Synthesis now keeps the sequencer, the update, the register file and the
chain interface in place as modules with their ports (90,188 cells, against
88,781 flat), and the router flattens them when it links the netlist. The
top is then proved in two steps, which together prove the final netlist
equal to the RTL:

1. ``1_synth.v`` against the RTL, unit by unit: each of the four units on
   its own, then the top with the units and the tiles as black boxes.
2. The stitched layout netlist (``8_finish.v``) against ``1_synth.v``, gate
   level against gate level, with registers paired by name, the twelve
   tiles and fourteen memories compared at their pins, the scan outputs
   taken off both and ``scan_en`` held at 0. The fill, tap and decap cells
   of the layout (154,635) are dropped.

On the final layout, ``make equiv-top`` took 44.9 s in all on 4 threads:

==========================================  ======
part                                        result
==========================================  ======
``aeq_sequencer``                           PASS
``aeq_update``                              PASS
``aeq_regs``                                PASS
``aeq_chain``                               PASS
``aeq_top`` (glue)                          PASS
``8_finish.v`` against ``1_synth.v``        PASS
==========================================  ======

A copy of the final netlist with one NAND2 of the chain (``u_chain/_32931_``)
turned into a NOR2 fails the second step. The checker finds differences at
the chain's reduce write pointer and slots and names that cell as the one
whose change would mend them::

    diagnosis: suspect: u_chain/_32931_ (NOR2x1_ASAP7_75t_R) net u_chain/_10375_, should be the golden's u_chain._10375_; a change here can mend all
    equivalence of aeq_top layout: FAIL (exit 1, log build/checks/demo-layout/equiv-aeq_top-layout/equivalence.log)

For the first step, a copy of a trial netlist that kept the units, with one
AND of ``aeq_regs`` (``_1180_``) turned into an OR, failed in that unit
alone, at ``s_axi_rdata[13]``::

    equivalence of aeq_regs: FAIL (exit 1, log build/checks/demo-top-regs/equiv-aeq_top/aeq_regs/equivalence.log)
    equivalence of aeq_top: FAIL (aeq_regs)

Not checked
-----------

The scan paths, the shift mode and the reset synchronizers' asynchronous
clear are outside the claim. With two clocks the checker's control rule is
off, so glitches on clocks and resets are not looked for.
