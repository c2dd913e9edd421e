Hold cells and clock latency
============================

The chains of both levels used to be stitched by location right after the
first global placement, before the clock tree existed. Hold repair then
put about half of the hold cells of either level on scan paths. The tile's
tree was also deep for its 2,145 registers, and through the tiles'
insertion delay it set the latency of the top's tree as well. This record
covers two changes: the chains are now stitched again by clock leaf once
the tree stands, and the tile's clock gates are swapped for stronger LVT
gates, which makes its tree shallower.

Every figure below comes from the layouts built with ``make THREADS=4
tile-finish tile-abstract`` and ``make THREADS=4 top-finish``. The
"before" layouts are those of the build at commit ``620e67c``. The timing
figures that are not the stage reports come from sessions of the router
on the final database and its SPEF, one corner per session. These
sessions are not kept as scripts of the project.

Why the scan hops needed hold buffers
-------------------------------------

A scan hop runs from the QN pin of one flip-flop straight to the SI pin of
the next, so all the hold margin it has is the flip-flop's clock-to-output
delay. With the derates of 5%, each side of the unshared clock path
costs 5% of its length. We traced every hop of the finished layouts, at FF,
to the clock net of each flip-flop. The common point of the two clock
paths is the first net that both paths share. The unshared path is the
sum of the two branches below it, in late arrivals at FF.

=======================================  ================  ================
hops before the change (final stage)     tile              top
=======================================  ================  ================
hops from flip-flop to flip-flop         2,143             23,998
on one leaf                              937               15,345
on one leaf, with hold cells             0                 0
unshared path on one leaf                at most 10.6 ps   at most 9.4 ps
between leaves                           1,206             8,653
between leaves, with hold cells          445 (445 cells)   1,922 (2,857 cells)
least unshared path of a buffered hop    105.5 ps          55.6 ps
median unshared path of a buffered hop   199.0 ps          228.8 ps
=======================================  ================  ================

No hop on one leaf needed a buffer, and no hop with less than 100 ps of
unshared path at the tile, nor with less than 55 ps at the top. At the
top, 1,363 of the 1,392 hops with 200 ps or more of unshared path took
buffers (2,287 cells). Stitched by location, more than half of the tile's
hops crossed to another leaf. Each of the tile's 24 clock gates drives a
tree of its own, whose leaves interleave with those of the other gates
across the whole tile. Two neighbours in a row then often meet only at the
root or at the pipe gate, 3 to 7 levels up.

The fix
-------

``flow/scan_restitch.tcl`` runs in the clock tree stage, after the tree,
the following clocks and the late and paired sinks, and before any
repair. It traces each chain of ``SCAN_CHAINS`` from its scan input, the
same way as the shift simulation does. It then groups the chain's
flip-flops by the net on their clock pin, which behind a clock gate is the
gate's own branch. The groups are ordered by walking the tree from the
clock's port down. At each net, the nets below it and the flip-flops on it
are taken as a short open path from where the chain stands to the next
group, by nearest neighbour and 2-opt. So the chain leaves a branch of the
tree only when it has taken all of that branch. Each chain keeps its
ports, its clock domain, its flip-flops and so its length. Only the SI
pins and the chain's last connection to its scan output are rewired.
Buffers that repair had put on the old scan paths, and that drive nothing
afterwards, are removed. Scan enable and every other net are left as they
are. A chain that forks, breaks or loops stops the stage with an error.

On the final layouts it reports::

    scan restitch: 1227 hops between leaves before, 117 after, 2 cells removed
    scan restitch: 4230 um between flip-flops before, 4055 um after         (tile)
    scan restitch: 8767 hops between leaves before, 930 after, 75 cells removed
    scan restitch: 49967 um between flip-flops before, 32606 um after       (top)

The chains came out shorter in wire than the stitch by location made
them. The SDFH flip-flops have only QN, so the polarity of a chain
depends on its length and on what it passes through. The shift
simulation traces it from the netlist as before, and the lengths have not
changed (1,072 and 1,073 in the tile, 4,782 or 4,783 and 93 at the top).

The tile's tree
---------------

The tile's 2,145 registers sit behind 24 clock gates, and most behind two
of them in series: the pipe gate and then an entry, estimate, operand,
diagnostic, hold, data or gram gate. The RTL instantiates ``ICGx2`` RVT
gates. The tree builder built a tree behind each gate and put a buffer
right behind nearly every one of these weak gates. The longest path then
ran through seven cells: root buffer, pipe gate, two buffers, second gate,
two buffers. The gates alone cost 30 to 37 ps each at SS.

We tried the tree's own settings first, one at a time, on the placed tile
(tree only, on estimated wires). None of them took more than 16 ps off
the mean arrival at SS of 216 ps, and some added to it:

* larger buffers (``BUFx16f``, ``BUFx24``) in ``CTS_BUFFERS``: 231 ps;
* a ``BUFx16f`` or ``BUFx24`` root: 220 and 227 ps;
* ``CTS_MAX_SKEW`` of 50 ps, or ``CTS_WIRE_LAYERS`` of M2 and M3: no
  change;
* no root buffer at all: 200 ps;
* a slew aim of 50 ps, or up to 64 sinks per leaf (options that the stage
  does not pass): 202 to 210 ps, at a larger slew;
* the second-level gates moved out of the region over the stall pin to
  the middle of their registers: 213 ps.

Swapping the gates changed the tree's structure. With ``ICGx5`` LVT gates,
which have the same pins, the builder puts no extra buffer behind the
gates. Every register then sits five cells down (root buffer, pipe gate,
buffer, second gate, leaf buffer), and the mean arrival at SS fell to
172 ps (160 ps without a root buffer). The floorplan now swaps every clock
gate to ``CLOCK_GATE_CELL`` right after it puts them in their region. The
tile's die is not touched, because the core is sized before the swap. Only
the three gates that see the stall needed that region. The others stay in
it, which we did not change. The root buffer stays, because without it the
slew at the registers rose from 37.6 to 44.6 ps for another 5 ps.

The new placement left two gcell edges in the middle of the tile one
track over the adjusted capacity (with free tracks). The M4 adjustment
went from 0.2 to 0.15, and the global route then had no overflow.

Results
-------

"Restitch only" is the same flow with the tile's clock gates left as they
were. It was taken through the top in a separate build folder on its own
tile views. The top resynthesizes whenever the tile's views change, so
its three layouts have three different netlists (90,188, 91,254 and 91,142
cells after synthesis).

================================  ============  ==============  =============
tile (its own layout)             before        restitch only   after
================================  ============  ==============  =============
hold cells                        765           330             294
hold cells ending at SI           447           10              6
clock arrival SS (ps)             202.4-214.0   201.7-215.2     158.1-170.4
clock arrival FF (ps)             112.2-122.0   112.1-122.7     91.1-100.0
clock arrival TT (ps)             144.5-154.9   144.2-155.7     114.9-124.4
tree buffers, levels              160, 6 to 8   160, 6 to 8     120, 5
clock slew at registers, TT       28.5 ps       26.3 ps         27.4 ps
cell area with taps (um2)         1,876.5       1,842.7         1,830.0
power at TT (mW)                  29.93         30.17           31.00
================================  ============  ==============  =============

================================  ============  ==============  =============
top                               before        restitch only   after
================================  ============  ==============  =============
hold cells                        5,575         2,386           2,758
hold cells ending at SI           2,860         26              40
top's registers, SS (ps)          447.7-473.2   428.4-450.8     378.3-439.9
top's registers, FF (ps)          276.0-291.1   264.6-278.6     223.2-258.4
tiles' registers, SS (ps)         471.6-502.8   441.5-484.2     387.5-424.5
tiles' registers, FF (ps)         278.7-300.6   268.7-291.0     234.0-252.8
clock slew at registers, TT       31.6 ps       not measured    29.0 ps
cell area with taps (um2)         19,051.9      18,595.7        19,253.2
power at TT, without tiles (mW)   350.4         341.2           358.2
================================  ============  ==============  =============

Arrivals are those at the flip-flops' clock pins (late, derates included).
The top's and the tiles' registers in the top come from ``make
flat-timing``. The tile's own come from its layout with its input driven
as the SDC drives it. Hold cells are the cells named for hold in the final
netlist, each followed down its string to the first other cell. Cell area
is that of the final netlist without fill and macros. Power is
``report_power`` in a session with the TT libraries, the final database,
its SPEF and the functional mode (``scan_en`` held low), at the default
activity of the inputs. The tile's views carry no power, so the top's
figure leaves out the twelve tiles.

Setup at SS and hold at FF, in ps, from ``build/<level>/reports``:

==============  =============  =============  =============
tile stage      before         restitch only  after
==============  =============  =============  =============
clock tree      +22.1 / +6.3   +19.9 / +5.8   +22.4 / +7.3
global route    +12.5 / +4.0   +14.4 / +4.1   +14.3 / +6.3
detailed route  +24.0 / +5.0   +22.6 / +4.1   +19.1 / +3.7
ECO             +24.0 / +5.0   +22.6 / +4.1   +19.1 / +3.7
finish          +23.8 / +5.0   +22.6 / +4.1   +19.1 / +3.7
==============  =============  =============  =============

==============  =============  ==============  =============
top stage       before         restitch only   after
==============  =============  ==============  =============
clock tree      -2.5 / +5.8    +0.8 / +5.5     +2.2 / +5.1
global route    -1.5 / +8.3    +5.7 / +3.6     +9.9 / +5.0
detailed route  -37.6 / +8.4   -29.4 / -9.6    -0.7 / +5.6
ECO             +1.2 / +8.4    +4.1 / +5.9     +0.2 / +5.6
finish          +1.3 / +8.4    +4.0 / +6.0     +0.1 / +5.6
==============  =============  ==============  =============

Both levels route with no violations and meet setup and hold at the
finish. The tile's tree takes 44 ps off its mean arrival at SS (208.4 to
164.2 ps) and 22 ps at FF, with the same spread of about 12 ps. Through
the views that is also what the top's tree no longer has to add before
its own registers: the tiles' registers in the top arrive 78 to 84 ps
earlier at SS. Clock slew stays well under the limit of 60 ps at TT.

We take the figures that do not follow the change for differences
between runs. Each tile layout is placed and repaired anew, and each top
layout is also synthesized anew. Among the three top runs the area spans
18,596 to 19,253 um2 and the power 341 to 358 mW, and the final run is
the largest of both. Its hold cells fell by 224 um2, while the logic
around them grew by 419 um2. The tile's power at TT rose by 1.1 mW,
although its clock tree (0.85 to 0.77 mW, gates included) and its hold
cells (0.155 to 0.030 mW) both fell. The rise is in the logic, whose
figure at the default activity moves with the structure that repair
leaves. Settling these differences needs activity from a simulation.

Checks that were run
--------------------

* ``make THREADS=4 scan-sim-tile scan-sim-top`` on the final netlists:
  PASS, 2 chains and 2,402 samples in the tile, 30 chains and 147,330
  samples at the top;
* ``make THREADS=4 equiv-tile`` and ``equiv-top``: PASS, with the
  swapped clock gates and the new chains;
* ``make THREADS=4 flat-timing``: PASS, every row met at both corners (the
  result row +76.2 ps at SS and +33.6 ps at FF);
* ``signoff run signoff/aeq_tile.toml --only clocks,slack,electrical``:
  all 53 items passed. Clock slew was 27.0 ps at TT, setup +24.9 ps and hold
  +1.6 ps (``bcast_data[46]`` to ``bcast_data_q[46]`` at FF; ``aeq_tile_route.rst``
  read +4.4 ps on an earlier layout);
* ``signoff run signoff/aeq_top.toml --only clocks,slack,electrical``: all
  71 items passed, in 32 minutes. Setup was +1.4 ps (``symbol_ready`` to
  ``u_update/u_symbols.symbol_data[7]`` at SS) and hold +5.8 ps. Clock slew
  was 28.2 ps at TT, and no port register stood more than 11.3 ps from the
  mean, against 33.9 ps allowed;
* a restitch with one SI pin disconnected first stopped as it should::

    Error: scan restitch: chain scan_in[0] forks or breaks after 525 flip-flops

* the final tile and top were built a second time from the finished
  scripts. They came out identical, and the top kept its routed stages.

Open
----

* The spread of the top's registers grew from 25 to 62 ps at SS. Most
  registers sit within 378 to 410 ps, but 41 of them (38 in ``u_update``,
  two tile reset copies and one sequencer register) arrive at about
  435 ps. They hang below the ``BUFx4`` on whose net the late sink of
  ``u_mf_mem`` was put, and whose branch to them runs over 200 um. Setup
  and hold meet, but that part of the tree was not reworked.
* Of the top's remaining 2,758 hold cells, 2,718 are on data paths. About
  1,500 sit in front of the input registers of the streams and links
  (``sample_input``, ``estimate_input``, ``return_in_beat_q``,
  ``reduce_in_beat_q``), whose input delays have a minimum of 0 at the
  mean clock arrival. They did not fall with the lower latency. Why was
  not looked into.
* The top's own clock gates are still ``ICGx2`` RVT, and the top's tree
  settings were not changed.
* Neither level had a whole sign-off run, only the three groups above.
  The drop, power, DRC and LVS checks were not run on these layouts.
* The top's setup margin is thin: +0.1 ps at the finish and +1.4 ps at
  sign-off, on the path from ``symbol_ready``. The restitch-only top had
  +4.0 ps at the finish.
