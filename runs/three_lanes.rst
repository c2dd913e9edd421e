Closing the layout at three lanes
=================================

With ``LANES = 3`` (``e1337e2``) the tile grew from 9,933 to 13,809
synthesized cells and the top from 62,888 to 73,184. The flow's own rules
took the tile at 68% to 54.216 x 68.040 um and the top, four tiles, four
memory columns, the spine and eight channels wide and 4:3 tall, to
397.872 x 298.080 um (118,598 um2, goal at most 124,000; the floorplan
reported ``die 397.872 x 298.080 um (1.335 : 1), band 78.00 um, array
216.12 um``, the band being what the three rows of tiles leave). This record
follows the trial layouts from that first netlist to the one that release
2.0 builds. The trials ran ``make top-place``, ``top-cts`` or
``top-route`` in scratch clones with build folders of their own, the tile's
stages copied in, and were judged at placement and global route with a
probe that loads the stage's database, routes it globally with the flow's
layer adjustments and sources the budget rows of ``flow/top_paths.tcl``.
Figures are at SS unless stated.

The tile at three lanes
-----------------------

The tile went through the whole flow on its first run: setup +10.8 ps and
hold +5.7 ps in the finish stage, no router violations. Its tree has
2,826 sinks behind 199 buffers in up to seven levels, 175.6 to 182.1 ps of
insertion delay against 147.3 to 157.7 ps at two lanes. A trial with a
``BUFx16f`` root and that size among the tree's buffers gave 169.4 to
180.9 ps and was not taken.

The result row
--------------

The first trial placement missed by 14.4 ps, and every path that missed
ran from a tile's ``result_valid`` to the chain's descriptor count:

::

    u_tile_11/result_valid -> u_chain/descriptor_count[2]   slack -14.729
    max_length29453/Y (BUFx12f)      30.6    four buffers over the die,
    rebuffer1843/Y (BUFx12f)        128.0    140 ps in all
    u_chain/_30397_/CON (FAx1)      307.8    the count's carry chain
    u_chain/_30400_/CON (FAx1)      344.1
    descriptor_count[2]/D           390.1    against 375.7 required

The count added a push and took away a pop in one adder, and synthesis put
the late take on its carry chain. Written as a select between the counts
formed ahead of the take (``4e31a79``), it gave the same netlist of 73,184
cells, because synthesis folds the two forms into one. As a thermometer
code, bit i set while more than i descriptors wait (``bca313b``), the take
only selects between two shifted codes, and the count left the trial's
worst paths. The row then read 333.0 ps at global route.

The broadcast and the stall
---------------------------

At two lanes the broadcast reached the tile pin at 316.5 of its 330 ps.
Each bit's register stood in a room beside the spine and drove, through a
root cell, one trunk to a buffer over the middle of each pair column. At
three lanes, on the first global route:

::

    u_sequencer/bcast_data[41]/CLK               468.3   38 ps after the registers' mean
    u_sequencer/bcast_data[41]/QN        94.4    562.7
    bcast_data_41_tree_root_buffer/Y     21.6    584.3   trunk of 62.3 fF to both pair columns
    bcast_data_41_tree_west_buffer/Y    144.9    729.2
    u_tile_9/bcast_data[41]              58.2    787.4

The rows read 356.8 of 330 ps (tile 9) and the stall 255.9 of 250 ps
(tile 10). The trunk to the far pair column took most of it, so we gave
the tiles east of the spine copies of the stall and broadcast registers,
loaded in the same cycle (``e51ee22``). Each register's tree now reaches one
side only, and the copies stand in the rooms and spine channel on their
side, so the paths into them did not grow. The sequencer's unit bench
compares the copies with the originals in every cycle.

==========================  ============  ============  ==================
trial (global route)        broadcast     stall         result
==========================  ============  ============  ==================
one register for both       356.8 (9)     255.9 (10)    381.3 (6)
sides, ``bca313b``'s RTL
a register for each side    240.7 (9)     231.7 (9)     333.0 (8)
==========================  ============  ============  ==================

The top grew by 127 registers to 75,429 synthesized cells. Setup on the
first global route went from -35.0 to +11.6 ps.

The band under the rooms
------------------------

With the copies, every global route overflowed by one to three gcells at
the top of the band under tile 2's memory room (x 217 to 234 um, y 74 to
76 um), and the route stage stopped before detailed routing, as it must.
Five trials moved the spot but did not clear it:

=====================================================  ========
trial                                                  overflow
=====================================================  ========
as built (M3 keeps 80% of its tracks)                  2
M3 keeps 90%                                           1
M3 keeps 90%, M5 all                                   1
placement density 0.60 instead of 0.65                 1
output loads counted twice in the unit vote            3
=====================================================  ========

The nets over the spot ran from the operand stage's word registers in the
rooms down to 776 sequencer gates in the band below them. The floorplan
gives each gate the unit of most of its neighbours, and the muxes in front
of the word registers tied between those registers and the update's
capture registers on the same read data, so they joined the update and
stood in the band. From ``d1cfa34`` a gate whose output loads already have a
unit joins theirs. The broadcast rooms then held 3,017 cells (31% of their
area) instead of 2,017, the first global route had no overflow with setup
+1.4 ps, and detailed routing ended with no violations at +10.9 / +5.4 ps.
With M3 at 90% as well the same rule gave +12.9 / +5.1 ps; the layer
adjustments were left as they were.

The clock
---------

The tiles' feeds set the top's latency. On the routed trial the five
buffers of the feed to tile 11 took 33.2, 45.8, 50.6, 49.7 and 52.4 ps,
and the registers were padded with six buffers to meet the tiles: the flow
put them at 436.2 ps, against 400.4 ps at two lanes with no pad. Each
stage is about 25 ps of wire and 20 ps of buffer, which is near the best
spacing for these buffers, and the tiles' own trees take 27 ps more than
at two lanes. Three trials did not bring it down:

=============================================  =============================
trial                                          registers' mean by the flow
=============================================  =============================
as built                                       436.2 ps, six pads
``BUFx16f`` for every buffer of the feed       450.5 ps, seven pads
the feed's trunks held to M6 and M7            far tiles' pins 3 ps earlier
                                               on the routed trial, mean
                                               3 ps later
each row buffer halfway between its two        464.9 ps, eight pads, the
tiles instead of in the spine channel          far tiles +32 ps at the
                                               largest sink buffer
=============================================  =============================

In the last, the center buffer had to drive the long wires to the row
buffers, and every tile's feed slowed.

The clock gates
---------------

The top's tree has 1,771 buffers in up to 11 levels and 95.0 mm of wire by
the tree builder (1,395 buffers and 79.4 mm at two lanes), behind 222
clock gates. At trial placement 121 of the gates had registers spread over
more than 100 um (half perimeter), such as the update's return entries
(120 registers over 166 x 44 um), and the gates stood 47.4 um on average
from the middle of their registers, because the placer does not follow
clock nets and leaves a gate by the logic of its enable. A trial moved
every gate to the middle of its registers before the tree:

==========================  ===============  ===============
tree of ``clk``             as built         gates moved
==========================  ===============  ===============
buffers                     1,771            2,542
levels                      11               12
wire                        95.0 mm          101.9 mm
latency, before the pads    310.7-341.2 ps   363.3-382.4 ps
setup after the tree        +1.6 ps          -26.5 ps
==========================  ===============  ===============

The builder then had to reach 222 gates spread over the band instead of
gates gathered near their logic, and it was not taken. Cloning a gate for
each cluster of its registers would shorten the wire behind it but
lengthen the ungated wire ahead of it, which switches in every cycle, and
it was not tried.

Not checked
-----------

The broadcast's distribution was judged at global route, with the budget
rows of the finish stage on global-route wires, rather than by flat timing
at trial placement: at placement the same rows read 213.6 ps for the
broadcast where the first global route gave 356.8 ps, because the
placement estimate does not see the trees' wires. Flat timing was run on
the release layout (``flat_timing.rst``). The trials ran at SS with the
flow's extraction; flat timing, sign-off and
the hold-cell count were taken on the release layout only
(``release.rst``). The layer adjustments of 90% on M3 were not carried
into the release.
