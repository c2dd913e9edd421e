Top through placement
=====================

The top was taken through synthesis, floorplan, power grid and placement
with ``make top-place`` at two lanes, against the tile's views from its
final layout. All figures are at SS with wires estimated from the placement
and ideal clocks. The RTL of the chain, the sequencer and the update changed
several times during these runs, so cell counts move by a few thousand
between them.

First run
---------

With the floorplan as it stood, the top placed at WNS -158.8 ps and TNS
-58.0 ns (121,533 cells, 64.8% of the core with the macros). Three of the
five budget rows were far over:

::

    stall      570.5 of 250 ps at u_tile_11  OVER stall register to tile pin
    broadcast  563.1 of 330 ps at u_tile_3   OVER broadcast register to tile pin
    result     607.0 of 330 ps at u_tile_10  OVER tile result pin to chain register, with setup

The worst paths were the stall to tile 11 (-158.8), the iterate memory's
read data to ``bcast_data`` (-145.1), a reset copy to tile 10's ``rst_n``
(-134.3), the update's multipliers (-127.3), the update's address to the
iterate memory (-123.6) and the stall through tile 11 to its memory's
``wd_in`` (-102.7). With the next RTL of the sequencer the broadcast paths
went to -299.3 ps.

Causes
------

Each of these was a matter of where cells stood, not of logic.

* The stall left its register at the centre (169, 139 um), went down to an
  inverter in the band at (52, 74) that synthesis shared with the chain's
  loads, and came back up to the tiles through 20 buffers. The tiles'
  branch cost 510 ps for 220 um.
* The operand multiplexer stood with the sequencer at the west end of the
  band, the in-flight memories' read pins in the spine and the broadcast
  register in the rooms beside tiles 5 and 6, so each read went to the
  band and back.
* The reset copies shared one region of fourteen rooms, and a copy could
  land far from its tile.
* Buffers that repair adds join no region, so the buffers of a net inside a
  unit could only stand in the 4.3 um gaps between the regions. One select
  in the chain went through 35 cells that jumped between x = 10, 75 and
  145 um (-418 ps in one of the runs below).

Fixes
-----

* The sequencer now stands under the spine, below the pins of the
  in-flight memories that it drives for itself and for the update, with
  the chain west of it and the update east. The symbol pins are spread over
  the part of the update's span where its symbol buffer stands.
* The operand stage, the broadcast register and the first reset stage
  stand in the four rooms under the spine-side memories of the first two
  rows. The broadcast registers are fixed in the middle row's rooms next to
  the spine, half on each side.
* ``flow/top_trees.tcl`` plants a tree for the stall and for each of the 94
  broadcast bits: a root cell beside the register, a trunk to one buffer
  over each pair column in the channel between the first two rows, and the
  six tiles of that column on the buffer. Other loads of the register move
  behind a small cell on the trunk, so the root alone hangs on the register.
  Each reset copy is fixed under its tile's reset pin and drives it through
  a root cell. The tree nets keep to M6 and M7 and repair leaves them.
* The tree registers take the drive of two, and the roots and branch
  buffers are ``BUFx16f`` and ``INVx13``.
* The regions hold their cells in global placement only and let go of them
  before repair (``flow/top_place.tcl``).

Before and after
----------------

The runs with the trees also carried a rule of twice the width on the tree
nets, which the estimates counted. The router later wrote those wires at
the least width (``aeq_top_route.rst``), so the rule was dropped, and the
last two rows are without it.

===============================  ========  ========  =======  =========  ======
run                              WNS (ps)  TNS (ps)  stall    broadcast  result
===============================  ========  ========  =======  =========  ======
first run                        -158.8    -58,028   570.5    563.1      607.0
trees, sequencer under spine     -78.7     -9,997    356.0    266.3      546.9
drive 2, roots alone, resets     -418.2    -27,267   200.6    217.0      487.8
regions let go before repair     +10.4     0         193.1    201.2      487.8
without the wide rule            -13.5     -13.5     187.9    200.6      514.9
final                            +2.0      0         189.7    200.6      486.9
===============================  ========  ========  =======  =========  ======

The last two rows differ in the RTL of the day and in the clock tree's
handling of the memories, which does not touch placement; between them the
update's worst path moved from -13.5 to +17.1 ps. In the final run the
read row stays at 240.7 ps of 320 and the command row at 57.9 of 300. The
run has 115,235 cells, 26,440 of them buffers, 7.3% SLVT, and a cell area
of 18,505 um2 (64.2% of the core with the macros). Hold at SS with ideal
clocks is +18.3 ps. Synthesis took 20 s, the floorplan 18 s and placement
44 s on 8 threads, and the same sources gave the same layout twice.

Paths for the RTL
-----------------

* The result row. Every tile's ``result_valid`` goes through a 12-input OR
  and the stall to ``result_take``, which enables all 480 bits of
  ``u_chain.result_q_data``: about three levels to the enable and four of
  buffering to the registers, across the whole array. The top meets it only
  because the tile's result outputs leave early (157.6 ps of slack inside
  the tile); its own share is 514.9 ps against 330. Registering the results
  and the valids unconditionally, and deciding the take one cycle later,
  would remove it.
* ``u_update.g_arith[*].u_arith.g_part[*].low_product`` to ``rounded``:
  14 cells (three full adders, an AND-OR tree of five levels, a full adder,
  a majority gate and an XNOR), between -13.5 and +17.1 ps at placement
  from one RTL to the next.
* ``estimate_valid`` to ``u_sequencer.estimates_left`` and
  ``estimate_ready``: five levels after a port with 305 ps outside; +2.0 ps
  at placement, and about 60 ps tighter once the clock tree stands, by the
  derate on a tree of 450 ps, until repair mends it.

Not checked
-----------

The runs before the last were made with tile views that differed slightly
(one had been rebuilt on 8 threads by a top run and was then restored), so
their figures compare the fixes, not the final tile.
