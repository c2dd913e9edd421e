Flat timing across the hierarchy
================================

The top was linked with its twelve tiles as one netlist of about 266,000
cells and timed on extracted wires, so that every path that crosses a tile
edge is seen whole rather than as a budget on each side. ``make
flat-timing`` runs ``flow/flat_timing.tcl`` in three sessions of the router
on 4 threads, about 21 s in all and 1.8 GB at most:

1. The top's final database (``build/aeq_top/8_finish.odb``) is extracted
   with the platform's rules and via resistances into
   ``build/flat_timing/aeq_top.spef``, as the finish stage does. The rules
   hold one model, so this file serves both corners.
2. At SS, the top's final netlist and the tile's final netlist
   (``build/aeq_tile/abstract/aeq_tile.v``, one module for all twelve
   instances) are linked flat. The top's SPEF is read, then the tile's
   ``aeq_tile_SS.spef`` once for each instance with ``read_spef -path
   u_tile_N``, and then ``constraints/aeq_top.sdc`` in the functional mode,
   with ``scan_en`` held low and the clocks propagated. Setup is reported.
3. The same at FF with the fast libraries and ``aeq_tile_FF.spef``, where
   hold is reported.

The constraints are read after the wires, so the register that the port
budgets count from is picked on extracted clock arrivals. Each session
writes ``build/flat_timing/flat_SS.txt`` or ``flat_FF.txt``. The target
fails if an input file is missing, if a row finds no path at some tile, or
if a row has negative slack that ``signoff/pending`` does not list as
``flat_timing_<row>``.

Rows
----

The stall row of the budget table is split in two, because the stall ends
both at the tile's clock-gate enables and, through the re-read
multiplexer, at the tile's memory. Each figure is the worst over the twelve
tiles. These are the figures of the final layout in ``aeq_top_route.rst``,
whose tile memories take their clocks from their tiles' clock nets and
whose synthesis kept the top's four units as modules.

================  ==========================================  ==================  ==================
row               path                                        setup at SS (ps)    hold at FF (ps)
================  ==========================================  ==================  ==================
``stall_gate``    stall register to the tile's clock-gate     +157.6 (tile 2)     +179.2 (tile 5)
                  enables
``stall_memory``  stall register through the multiplexer to   +92.7 (tile 2)      +144.9 (tile 5)
                  the tile memory
``broadcast``     broadcast registers to the tile's input     +192.7 (tile 11)    +84.2 (tile 5)
                  registers
``result``        tile result registers to the chain's        +26.6 (tile 6)      +31.7 (tile 1)
                  registers
``read``          tile memory clock to the read-data          +421.2 (tile 7)     +129.3 (tile 2)
                  register
``command``       tile command registers to the tile memory   +245.5 (tile 2)     +65.1 (tile 7)
================  ==========================================  ==================  ==================

Every row meets at both corners, and the target passes. On the layout
whose tile memories were hung on the register tree 120 ps ahead of the
registers' mean, the tightest row was the stall into the memory (+47.7 ps
here, but -55.1 ps in the top's own timing with the tile's Liberty view
and -65.3 ps at sign-off). The layout built from the flat synthesis, with
the memories as now, read +84.6 ps on that row and +61.8 ps on the result
row.

Shares at the tile pins
-----------------------

For the stall and the broadcast, the arrival at the tile pin is counted
from the mean clock arrival at that tile's own registers, which is where
the tile's constraints put the top's share:

=============  ==============  =====  ==========  ========
pin            worst arrival   share  tile        verdict
=============  ==============  =====  ==========  ========
``stall``      190.9 ps        250    tile 7      within
``bcast_*``    289.0 ps        330    tile 11     within
=============  ==============  =====  ==========  ========

Clock skew
----------

Clock arrival at the clock pins of the flip-flops of ``clk``, in ps. The
memories' clock pins are left out, because they are no sinks of the tree.

=========================  ===============  ===============
registers                  SS               FF
=========================  ===============  ===============
top (23,913)               447.7 to 473.2   276.0 to 291.1
tiles (12 x 2,145)         471.6 to 502.8   278.7 to 300.6
tile means                 477.6 to 497.1   283.8 to 295.9
spread over all 49,653     55.0             24.6
=========================  ===============  ===============

Within a tile the registers lie within 12 ps of each other. The spread
stays inside the 120 ps that the budget rows leave for skew across the
hierarchy, but the tiles' registers come 5 to 35 ps after the top's at
SS: the top's tree balanced the tiles' clock pins with the insertion
delay of their views, and the tiles' own netlists and wires give more.
Why the views fall short was not looked into.

Whole design
------------

The worst hold slack of the flat design is +5.0 ps, at a scan input in
tile 1. The worst setup slack is -10.7 ps, on the top's input paths from
``reduce_in_data`` to the chain's ``reduce_in_beat_q``. These are no rows
and do not fail the target, and the top's own timing and sign-off, which
see the tiles through their views, meet them. The port budgets count from
the mean clock arrival at the registers, and here that mean takes in the
tiles' late registers, about 14 ps after the top's own mean, so the input
paths lose that much. The layout from the flat synthesis met the same
paths with +4.8 ps.

Failure check
-------------

A scratch view folder holding the tile's netlist and ``aeq_tile_SS.spef``
alone (``make flat-timing FLAT_TILE_VIEWS=/tmp/ft/views``) passed the extraction and the
SS session and stopped the FF session with::

    Error: flat_timing.tcl, 59 flat timing: no input file /tmp/ft/views/aeq_tile_FF.spef
    make: *** [Makefile:281: build/flat_timing/flat_FF.txt] Error 1

and no ``flat_FF.txt`` was left behind. A copy of ``flat_FF.txt`` with the
result row set to -2.0 ps, checked with the sessions held back by ``make
-o``, failed with ``flat_timing_result at FF: FAIL, negative slack``, and
passed as open while ``flat_timing_result`` stood in ``signoff/pending``,
from which it was then taken out again.

Inputs worth knowing
--------------------

No LEF is read, so the top's fill and tap cells become empty boxes. Of the
drivers, 265 have no parasitics: the unconnected carry outputs of full
adders (18 in each tile, 37 at the top) and one tie cell in each tile. The
four ``bcast_user`` pins of a tile are tied to one net at the top, so the
four port nets of the tile's SPEF are summed onto it, which the router
warns of. That net is static.

Not checked
-----------

Only setup at SS and hold at FF were run, in the functional mode. TT, the
shift mode, setup at FF and hold at SS were not. The wires carry no
coupling of its own, since the timer counts every coupling capacitance to
ground. The tiles are timed
under the top's constraints alone, so the tile's own exceptions do not
apply (its one, on ``bcast_user``, covers a static net). The reset into
the tiles, the scan paths across them and the registers of ``axi_clk``
are not among the rows or in the skew. The command share is reported by
the top's own budget rows (``aeq_top_route.rst``), not here.
