Equivalence of the netlists to the RTL
======================================

``make equiv-tile`` and ``make equiv-top`` prove the netlist of the level's
furthest stage (``8_finish.v``, else ``4_place.v``, else ``1_synth.v``, or
``NETLIST=...``) equal to the RTL. Synthesis writes the reference of the RTL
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

The top is therefore proved unit by unit: the sequencer, the update, the
register file and the chain interface each on its own, and then the top with
those units and the tiles as black boxes. This needs a netlist that keeps the
four units as modules. A trial synthesis that keeps them with their ports
as written (91,127 cells at two lanes) was proved against a copy of the RTL
taken at the same time. The wall times are the checker's own, and the whole
target, references included, took 44 seconds:

====================  =======  ======
part                  wall     result
====================  =======  ======
``aeq_sequencer``     2.4 s    PASS
``aeq_update``        11.0 s   PASS
``aeq_regs``          0.7 s    PASS
``aeq_chain``         9.8 s    PASS
``aeq_top`` (glue)    1.9 s    PASS
====================  =======  ======

A copy of that netlist with one AND of
``aeq_regs`` (``_1180_``) turned into an OR fails in that unit alone. The
checker finds a difference at ``s_axi_rdata[13]`` and names ``_1180_`` as
the one cell whose change would mend it::

    equivalence of aeq_regs: FAIL (exit 1, log build/checks/demo-top-regs/equiv-aeq_top/aeq_regs/equivalence.log)
    equivalence of aeq_top: FAIL (aeq_regs)

The project's own ``build/aeq_top/4_place.v`` is flat, so ``make
equiv-top`` fails on it at once, with "not in the netlist" for each unit,
and does not run the top.

Not checked
-----------

The scan paths, the shift mode and the reset synchronizers' asynchronous
clear are outside the claim. With two clocks the checker's control rule is
off, so glitches on clocks and resets are not looked for.
