Tile port budgets and the stall net
===================================

The first placed run (``aeq_tile_placement.rst``) missed by 608 ps on the
path from ``stall`` through the memory command multiplexer to the ``mem_*``
pins. That path is part of the design: while the stall is set, the macro
gets the held previous command. Its budget was the cause. The SDC gave the
stall an outside delay of 578 ps and the command pins 558 ps, so the path
had less than nothing left inside a 678 ps cycle, and synthesis relaxed the
whole clock around it.

Budgets
-------

We now give each port the top's share of its path as the outside delay,
counted from the mean clock arrival at the tile's registers, and the tile
keeps the rest. The flat sum of the through path then closes. The top needs
250 ps from its stall register to the pin and 200 ps from the command pins
to the memory beside the tile, which is a short wire and the macro's 50 ps
setup. With 20 ps of uncertainty that leaves about 200 ps for the buffers
and the multiplexer in the tile.

===========================================  ========  ============
ports                                        dir       outside (ps)
===========================================  ========  ============
``stall``                                    in        250
``bcast_data``, ``bcast_ctrl``, ``rst_n``    in        330
``mem_rdata``                                in        320
``mem_en``, ``mem_we``, ``mem_addr``,        out       200
``mem_wdata``
``result_valid``, ``result_data``            out       330
``scan_in``                                  in        330
``scan_out``                                 out       330
===========================================  ========  ============

Every minimum delay stays at 0, and ``bcast_user`` keeps its bound of one
cycle. The same rows stand in ``signoff/aeq_tile.toml`` as
``[[timing.port]]`` entries, with the driver ``BUFx4_ASAP7_75t_R`` and a
10 fF load, for both modes.

Stall net
---------

Synthesis hung the three clock gate enables that see the stall (the tile's
pipe gate and one in each lane) on the same inverter tree as the 74
multiplexer selects. The floorplan now gives the enables an inverter of
their own at the pin and puts all other loads of the pin behind one buffer.
Both new nets are dont_touch, so repair keeps them apart. Both cells go
into the clock gate region over the stall pin.

Results
-------

``make tile-place``, then the early sign-off on the placed DEF. Figures are
at SS with wires estimated from the placement and ideal clocks.

==================================  ==================  ===================
worst slack (ps)                    old budgets         new budgets
==================================  ==================  ===================
input to output (stall to mem_*)    -608.3              +33.0
register to output                  -121.2              +99.6
stall to clock gate enable          -86.8               +304.3
input to register                   +4.4                +71.2
register to register                +6.8                +17.5
WNS / TNS                           -608.3 / -45,103    0 / 0
hold (ideal clocks)                 -7.8                -9.8
cells after placement               10,866              10,388
utilization                         70.5%               68.9%
==================================  ==================  ===================

Synthesis now meets the clock with 2 ps to spare by its own estimate, and
no longer relaxes it. The worst paths after placement are the lane
products (``product_q`` and ``word_q``, about +18 ps), then the stall
through the multiplexer to ``mem_wdata`` (+33 ps), where the stall reaches
the selects through the load buffer and a short tree of inverters.

``signoff run signoff/aeq_tile.toml --early build/aeq_tile/4_place.def`` passed
lock, placement, constrained, exceptions and sdc. Its first try failed
``sdc`` on the driver of ``clk``, which then got its own row.

The tile's RTL changed between our first and later runs (from 9,993 to
9,970 cells after synthesis). The first run gave the same picture
(+43.6 ps through the multiplexer, +16.9 ps between registers).
