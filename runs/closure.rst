Closure of the tile edge and the two clocks
==========================================

This record covers the changes to the top's clock tree and ECO stages and
to the tile-edge budgets made after the signed-off layout of ``efa3aa8``.
The trial runs below were made with ``make BUILD=<scratch folder>
THREADS=4 top-finish`` on the flow as it stood at each step; none of them
is the layout of the commit that holds this record, and no whole sign-off
run, flat timing or view correlation was recorded on them.

Tiles late against the top's registers
--------------------------------------

Flat timing of ``efa3aa8`` put the tiles' register means 15.3 to 34.8 ps
after the mean of the top's registers at SS (``flat_timing.rst``). Three
things add up to that:

* The tree builder balances a tile's clock pin on the latest register of
  its view, read at the pin's slew and without derates. A scratch design
  with two tile instances and 600 flip-flops, built three times with the
  view's ``min_clock_tree_path`` and then its ``max_clock_tree_path``
  raised by 50 ps, moved the registers only with the second
  (``view_correlation.rst``).
* The tile memories' buffers (``CTS_PAIRED_SINKS``) join the tiles' clock
  nets after the tree is balanced. Measured step by step on a copy of the
  tree stage, the tiles went from +3.5 ps late after the tree to +20.2 ps
  after those buffers, from their load and the slower edge at the pin, and
  to +30.5 ps once routed and extracted.
* The views' clock-tree arcs carry no derate, while the tiles' registers
  in flat timing take the 5% late derate of the constraints.

The fix taken: once the tree stands, each tile's clock pin comes off it
again and gets a buffer of its own on its own branch, at the level and of
the size that bring its registers, by its view at the slew the pin then
sees, nearest to the mean of the top's registers (``CTS_RETUNED_SINKS``,
``flow/late_sinks.tcl``). The buffers left driving nothing are removed.
In the trial, the twelve tiles came 0.1 to 17.2 ps from their aim at the
tree stage.

Two variants were tried and dropped. Taking the tiles off the clock before
the tree let the builder make a register tree of about 300 ps, which the
far tiles, with 200 ps of their own, could not lead; hung on the root's
trunks, their wires slowed the first levels by about 90 ps and the top
finished at -193.3 ps. Taking the view's arc at the 5% late derate and
moving the memories' buffers with the tiles sent the far tiles to the
root's trunks again, up to 78 ps from their aim, and the run was stopped
at the tree stage. The retuning therefore takes the arc as it stands, and
the memories' buffers join the tiles' nets after it, so the tiles are
expected to stay some 10 to 20 ps late in flat timing. That was not
measured.

``axi_clk`` late once routed
---------------------------

``axi_clk`` follows ``clk`` through a chain of buffers at its root, set at
the tree stage on estimated wires. Those estimates price the long trunks of
``clk`` about 11% above extraction: on the layout of ``efa3aa8`` the mean of
the ``clk`` registers went from 518.5 ps (tree stage, estimated) to 462.0 ps
(routed, extracted), while ``axi_clk``, whose short tree is mostly cells,
went from 540.9 to 535.4 ps. The ECO stage now measures both means on the
extracted wires and takes buffers out of the chain, or adds them, until the
two lie within half a buffer (``flow/eco.tcl``). In the trial:

::

    clock alignment: axi_clk 71.5 ps after clk, 16 buffers of 26.3 ps, -3
    clock alignment: axi_clk -6.8 ps after clk once routed

Hold recovery
-------------

The result row's worst path on the trial layout carried three hold
buffers (87 ps) ahead of the chain's beat register, whose hold slack at FF
was +75 ps with them on the layout of ``efa3aa8``. The ECO stage now takes
out hold buffers on paths with less than 50 ps of setup slack where the
hold slack through them, less their own delay, keeps 10 ps, and routes the
changed nets again with the clock alignment. On the last trial it took out
115 of 181 such buffers; the repair round after it found no setup
violation and 8 hold violations, for which it inserted 144 hold buffers
and resized 55 cells. The three buffers on the result row's worst path
stayed, and why the check kept them was not looked into.

The result row
--------------

The result row is now split 400 ps for the top and 138 ps for the tile
(``doc/spec.rst``, Timing budgets), and both levels' constraints hold the
same table. The tile's result outputs get the top's share and the 120 ps
of skew as their outside delay. The tile built under it met setup with
+10.6 ps and hold with +3.0 ps at the finish. The top's finish stage now
reports the budget rows and the flow's gate fails on a row over its share.
On both trial layouts the row read 425.0 of 400 ps at ``u_tile_2``, 87 ps
of it in hold buffers, so the gate fails on it; the miss stands in
``signoff/pending`` as ``flow_aeq_top_rows_over``.

Figures
-------

==========================  ============  ===================  ============
run                         setup (ps)    hold (ps)            result row
==========================  ============  ===================  ============
``efa3aa8``, finish         +1.3          +8.4                 455.2 of 330
trial, tiles retuned,       +20.2         +7.3                 425.0 of 400
clock aligned, finish
trial, with hold recovery   +20.2         +7.3                 425.0 of 400
(this commit's flow),
finish
==========================  ============  ===================  ============

The last trial is the flow of the commit that holds this record, run in a
scratch build folder; its route stage read -24.1 ps of setup and -3.0 ps of
hold, and its ECO stage reached 0 router violations.

Not done
--------

The scan chains are still stitched by location and the tile's tree was not
made shallower, so the hold cells at scan inputs and the clock latency are
as before. ``make signoff`` was added but not run.
