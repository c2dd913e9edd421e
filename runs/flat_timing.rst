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
tiles. These are the figures of the layout in ``aeq_top_route.rst``, whose
tile memories take their clocks from their tiles' clock nets.

================  ==========================================  ==================  ==================
row               path                                        setup at SS (ps)    hold at FF (ps)
================  ==========================================  ==================  ==================
``stall_gate``    stall register to the tile's clock-gate     +148.9 (tile 10)    +187.2 (tile 6)
                  enables
``stall_memory``  stall register through the multiplexer to   +84.6 (tile 10)     +154.4 (tile 7)
                  the tile memory
``broadcast``     broadcast registers to the tile's input     +169.9 (tile 9)     +95.5 (tile 4)
                  registers
``result``        tile result registers to the chain's        +61.8 (tile 6)      +24.3 (tile 0)
                  registers
``read``          tile memory clock to the read-data          +421.5 (tile 4)     +123.4 (tile 6)
                  register
``command``       tile command registers to the tile memory   +241.7 (tile 6)     +65.5 (tile 4)
================  ==========================================  ==================  ==================

Every row meets at both corners, and the target passes. On the layout
before, whose tile memories were hung on the register tree 120 ps ahead
of the registers' mean, the tightest row was the stall into the memory
(+47.7 ps here, but -55.1 ps in the top's own timing with the tile's
Liberty view and -65.3 ps at sign-off).

Shares at the tile pins
-----------------------

For the stall and the broadcast, the arrival at the tile pin is counted
from the mean clock arrival at that tile's own registers, which is where
the tile's constraints put the top's share:

=============  ==============  =====  ==========  ========
pin            worst arrival   share  tile        verdict
=============  ==============  =====  ==========  ========
``stall``      200.0 ps        250    tile 10     within
``bcast_*``    303.3 ps        330    tile 9      within
=============  ==============  =====  ==========  ========

Clock skew
----------

Clock arrival at the clock pins of the flip-flops of ``clk``, in ps. The
memories' clock pins are left out, because they are no sinks of the tree.

=========================  ===============  ===============
registers                  SS               FF
=========================  ===============  ===============
top (23,905)               413.1 to 445.0   246.0 to 265.0
tiles (12 x 2,145)         416.9 to 446.3   248.6 to 267.0
tile means                 422.9 to 440.7   253.7 to 262.3
spread over all 49,645     33.2             20.9
=========================  ===============  ===============

Within a tile the registers lie within 12 ps of each other. The spread
stays well inside the 120 ps that the budget rows leave for skew across
the hierarchy.

Whole design
------------

The worst setup slack of the flat design is +4.8 ps, at
``u_sequencer.sample_bundle[1]``, and the worst hold slack is +5.0 ps, at a
scan input in tile 1. The miss of -13.8 ps on the top's input paths from
``return_in_valid`` that the layout before showed is gone on this one.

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
