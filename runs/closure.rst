Closure of the tile edge and the two clocks
===========================================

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
----------------------------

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

Second round
------------

The trials above left the result row over its share, the tiles' alignment
unmeasured and the chains stitched by location. The runs below were made
with ``make THREADS=8 top-finish`` in the project's build folder and in a
scratch one; the layout does not depend on the thread count (the route
stage of a run at 4 threads and one at 8 gave the same database, byte for
byte). The figures of the layout that this commit builds are those of the
release run (``runs/release.rst``).

Hold cells and latency. The chains are stitched again by clock leaf after
the tree, and the tile's clock gates are ICGx5 LVT (``hold_latency.rst``).
At the top, hops between clock leaves fell from 9,400 to 935, at the tile
from 1,238 to 120. With that in, the top's route stage held 1,740 hold
buffers before the ECO stage, against 2,527 and 2,920 in the two runs
before the change of the constraints below.

Tiles against the top's registers. With the chains and gates changed, the
retuning at the tree stage put the far tiles 80 to 190 ps early once
routed, because the estimates price the long feeds from the upper trunks
high. The ECO stage now aligns each tile's clock pin on extracted wires: an
early tile gets delay buffers behind its own buffer, whose short wires the
estimates price well; a late one climbs its tree; sizes trim both; and a
second round on the wires as routed makes only local changes. Moving the
feeds of early tiles instead was tried first, and the trunks that they
joined, once estimated, moved every other tile by 20 to 40 ps. In the last
run::

    tile alignment: u_tile_8 -190.6 ps from its aim, 0 levels up, 0 buffers out, 6 in, ...
    tile alignment: u_tile_4 -8.5 ps from its aim after the second round

and the twelve tiles ended between -8.5 and +3.2 ps from their aim, by the
views. In flat timing of an earlier run of the same stage, the tiles'
register means lay 441.1 to 459.4 ps against 452.1 ps for the top's at
SS, where before they lay 364.8 to 462.3 ps.

The result row. Spare hold buffers are now taken out wherever hold allows,
not only under 50 ps of setup slack, but the far tiles' result paths still
read up to 473 ps, in chains of small repeaters that repair left alone
because the paths met the clock. The top's constraints now bind the top's
part by a maximum delay of 400 ps, setup included, from the hardened tiles'
result pins. Repair then met it: the row read 393.6 to 395.6 ps in the runs
since, and ``flow_aeq_top_rows_over`` left ``signoff/pending``.

The ports' reference register. The flow's sessions hold the slow and the
fast corner together, and in such a session ``at_mean_arrival`` picks the
register whose arrival is nearest the mean at both. On one run that
register lay 28 ps off the slow corner's mean: the flow read +12.5 ps on
the path to ``scan_out[20]``, a session of the slow corner alone -15.2 ps.
In a session of two corners the constraints now take, for ``clk``, the
register nearest the slow corner's mean, which matched the session of one
corner on the same layout (-15.2 ps on both). Taken for ``axi_clk`` as
well, the next two runs put chains of hold buffers on the AXI crossings
(up to 324 ps of setup lost, in the finish stage's repair too), so
``axi_clk`` keeps the choice of ``at_mean_arrival``; the cause was not pinned down,
and the release run is the first of that combination.

``axi_clk`` across the corners. Its follower chain is all cells and the
tree of ``clk`` largely wire, so the two scale apart: aligned at SS (+2.8
ps), ``axi_clk`` came 36.7 ps early at FF, and hold repair on the
crossings added chains of hold buffers that cost up to 309 ps of setup.
The ECO stage now takes the buffer count whose larger offset of the two
corners is least; the last run read +29.8 ps at SS and -21.0 ps at FF.
No count brings both within 20 ps while the chain is all cells.

Repair after the ECO. The ECO stage read the constraints again after
moving the clocks, but its repair still added hold buffers on the AXI
crossings that a fresh session of the same layout found 178 ps more than
needed; what the session timed differently was not pinned down. The repair now runs in the finish stage,
which reads the constraints once the clocks stand.


Third round
-----------

The first release run (``runs/release.rst``, commit ``0472d8b``) failed the
top's sign-off on setup (-39.6 ps at SS, 136 endpoints) and on the slew at
the inputs of two tiles' clock buffers. The runs below were made with
``make THREADS=4 top-finish`` in the project's build folder, or a copy of
it, on the flow as it stood at each step, and read with ``signoff run signoff/aeq_top.toml
--only slack,electrical`` into a folder of their own and with ``make
flat-timing``; the figures of the layout that this commit builds are those
of the release run.

Hold buffers on shared stems. The worst paths of the first release layout
ran from ``symbol_ready`` and ``sample_valid`` through hold buffers that
the finish stage's repair had put on the stems those inputs share with
short paths: one pair behind ``sample_valid`` cost the sequencer's long
paths about 50 ps at SS, and the paths from ``symbol_ready`` carried two
pairs. Ports count from one register, without the common clock path
pessimism removal that a register-to-register path gets, so 5% of OCV
takes about 58 ps of setup at SS and 33 ps of hold at FF on them, and
these stems need more hold delay than any register path. The finish stage
now takes the hold buffers off every path under its setup margin and pads
an end that then misses hold at its own data pin (``flow/hold_ends.tcl``),
with the slowest of three buffer types that keeps the path's setup, or,
where none does, slower threshold variants of the gates just ahead of the
pin. Repair of setup and hold follows, and up to three more rounds on
extracted wires pad and repair again while setup is under 4 ps or hold
under 2 ps, since routing the repair moved slacks by a few ps (ends left
at +5 ps of hold came out at -2.1 ps at FF in a trial on the first release
layout).

Slew at the tiles' clock buffers. The buffers that the ECO stage gives an
early tile hung from the root's first levels over wires of 250 to 408 um,
so the slew at their inputs read up to 365 ps against 320. A buffer more
than 150 um from the driver of its feed now gets a ``BUFx12f`` repeater
halfway, at its own height (``ECO_FEED_SPLIT``); such a tile does not climb
the tree afterwards. The first-round estimate of a split tile reads its
old parasitics, and the second round, on the routed wires, corrects it
locally.

``axi_clk`` on routed wires. The follower chain of ``axi_clk`` is now
realigned in the second round on the routed wires as well, with the count
whose larger offset of the two corners is least.

The ports against sign-off. On the layout of commit ``7d410f4`` the finish
stage read +3.9 ps of setup at SS and +3.5 ps of hold at FF, the result row
393.2 of 400 ps, no row over its share and no router violation. Sign-off's
slack and electrical checks on that layout passed the slew but read setup
-3.6 ps at SS, from ``symbol_ready`` to ``u_update/u_symbols.symbol_data[85]``
(4 endpoints, -14 ps in all), and hold +10.0 ps. Its extraction puts the
clock at the top's registers later than the flow's: the register the
ports count from arrives at 529.7 ps at SS in sign-off against a mean of
522.3 ps in the flow, and on the paths from ``symbol_ready`` sign-off read
setup 7.5 ps lower and hold 6.5 ps higher than the flow. Flat timing of
that layout missed setup at SS in ``func`` by 4.1 ps on the same class of
path (``symbol_ready`` to ``symbol_data[86]``, 6 endpoints) and met
everything else.

Commit ``6ca21bb`` made the finish stage count the ports 7 ps later, on
both their maximum and minimum delays. Its release run
(``runs/release.rst``, second run) met setup at sign-off (+5.2 ps at SS)
and the slew, but missed hold at FF by 1.4 ps on ``symbol_ready`` into
``symbol_data[72]`` (3 endpoints): the offset eased the inputs' hold by 7
ps, where sign-off reads it only 3.4 ps easier than the flow. Flat timing
read that hold at -4.9 ps.

Flat timing counts the ports from the register nearest the mean over all
registers, which lies in a tile (``u_tile_2`` or ``u_tile_8`` on these
layouts). That register's clock leaves the top's tree after its first two
levels, so an output path there gets 14.0 ps of clock pessimism removal,
where in the flow, counting from a register of the top
(``u_chain/forward_ptr[2]``), it got 59.7 ps. In a trial with the offset
on input setup and output hold only, flat timing read the output
``estimate_ready`` at -25.9 ps (from ``unit_reset_n``, whose path a hold
repair had slowed by 26.7 ps), while the flow read +11.7 ps on the same
layout.

The constraints now take, from a flow stage only, a margin for each class
of port check (``port_margins``; sign-off and the project's own checks set
none), and the finish stage takes 7 ps on input setup and output hold, 30
ps on output setup and none on input hold (``FINISH_PORT_MARGINS``). The
symbol buffer's ends, where a hold buffer at the data pin cost too much
setup, now get one in front of the gate input by which the shortest path
enters (``pad_short_branch`` in ``flow/hold_ends.tcl``): ``symbol_ready``
reaches those gates by one input on its short path and by another on its
long ones. Two trials on the same ECO stage, read by the finish stage,
sign-off's slack and electrical checks and ``make flat-timing``:

======================  =====================  =====================  =====================
output setup margin     finish stage           sign-off               flat timing
                        (setup SS / hold FF)   (setup SS / hold FF)   (setup SS / hold FF)
======================  =====================  =====================  =====================
30 ps (taken)           +4.8 / +2.7 ps         +4.8 / +10.0 ps        +4.1 / +3.1 ps
15 ps                   +4.5 / +5.6 ps         +5.2 / +7.6 ps         +1.4 / +5.6 ps
======================  =====================  =====================  =====================

Both passed everything that they were read by; electrical passed in both.
The 30 ps margin, which the measured 45.7 ps of difference in pessimism
removal accounts for, was taken; its layout is the one that commit
``17dd464`` builds, and the release run's figures are in
``runs/release.rst``. In the trial taken, flat timing put the tiles'
register means -3.3 to +26.5 ps from the top's at SS: ``u_tile_1`` stayed
late (``tile alignment: u_tile_1 +23.6 ps from its aim after the second
round``). This record first put that down to a split feed; the cause is a
leaf buffer in series with the tile's own, found in the fourth round
below. ``axi_clk``'s registers lay +15.7 ps from ``clk``'s at SS and
-18.2 ps at FF; the skew across the hierarchy was 44.5 ps at SS and 33.3
ps at FF.


Fourth round
------------

Release 1.0 left ``u_tile_1``'s registers +26.5 ps from the top's mean at
SS in flat timing, against the aim of about 10 ps; the other eleven tiles
lay within -3.3 and +6.0 ps. Its feed had not been split: the ECO stage's
log of that layout names a repeater for six tiles' buffers, not for
``u_tile_1``'s (``late_sink_4``). A probe script in the router (not kept)
read the ECO stage's database of release 1.0 with its SPEF and walked each
tile's clock up to the root. At SS:

==========  ==============================================  ==============
tile        path from the trunk net ``clknet_5_3__f_clk``   clock pin
==========  ==============================================  ==============
u_tile_0    ``late_sink_3`` (BUFx12f), 85 um to the pin      388.4 ps
u_tile_1    ``clkbuf_leaf_4_clk`` (BUFx4, 34.4 ps), 1 um     411.4 ps
            to ``late_sink_4`` (BUFx12f), 85 um to the pin
==========  ==============================================  ==============

The tree builder had left a leaf buffer whose only load is the tile's own
buffer, 1 um away, once the tile's pin came off the tree and got a branch
of its own (``flow/late_sinks.tcl``). After the first round both tiles
came about 55 ps late once routed, and the second round, which makes local
changes only, shed their delay buffer and took the largest size: that
brought ``u_tile_0`` to +1.3 ps and left ``u_tile_1`` at +24.3 ps, the
leaf buffer's delay less the trim.

The fix: a late tile now also sheds a tree buffer that drives nothing but
its own buffer and stands within ``ECO_SERIES_REACH`` (10 um) of it, as it
sheds a delay buffer (``series_tree_buffer`` in ``flow/eco.tcl``). The
trunk net then reaches the tile's buffer at about the pin that it reached
before, and only that net is routed again.

The trial: the ECO and finish stages of commit ``98c2cd8``'s flow on a copy
of the project's build folder, which held the release 1.0 layout, with
``make THREADS=8 top-finish``. The stages up to routing were kept, since
the settings that changed are read from the ECO stage on: their keys were
renewed and their files marked current by hand. The ECO stage wrote::

    tile alignment: u_tile_1 +57.4 ps from its aim, 0 levels up, 1 buffers out, 1 tree buffers out, 0 in, BUFx6f_ASAP7_75t_L, +1.8 ps
    tile alignment: u_tile_1 +0.8 ps from its aim after the second round
    clock alignment: axi_clk after clk by SS +20.0, FF -14.2 after the second round

and the other eleven tiles ended within 0.3 ps of where release 1.0's
did. The layout was read with the finish stage's report, sign-off's
``--only slack,electrical`` into a folder of its own, ``make flat-timing``
and ``make targets``:

=================================  =======================  =======================
figure                             release 1.0              trial
=================================  =======================  =======================
``u_tile_1`` after the ECO stage   +23.6 ps from its aim    +0.8 ps
finish stage, setup SS / hold FF   +4.8 / +2.7 ps           +4.1 / +1.5 ps
sign-off slack, setup SS / hold    +4.8 / +10.0 ps          +5.5 / +7.3 ps
FF
flat, setup SS / hold FF           +4.1 / +3.1 ps           +4.1 / +0.1 ps
tiles' means from the top's, SS    -3.3 to +26.5 ps         -3.4 to +5.9 ps
tiles' means from the top's, FF    -13.0 to +11.2 ps        -13.1 to +1.3 ps
skew across the hierarchy,         44.5 / 33.3 ps           44.5 / 26.5 ps
SS / FF
``axi_clk`` from ``clk``, SS / FF  +15.7 / -18.2 ps         +15.6 / -18.3 ps
=================================  =======================  =======================

Electrical passed. The skew at SS is that of the top's own registers
(546.9 to 591.4 ps), which this change leaves alone. The finish stage
ended its three rounds at +1.5 ps of hold at FF, under its aim of 2 ps,
and flat timing's worst hold at FF is +0.1 ps (``symbol_ready`` into
``symbol_data[68]``), counted from a tile register as in the third
round; it meets, with little to spare. The release run of this flow is
the fourth in ``release.rst``.
