Flat timing across the hierarchy
================================

The top was linked with its twelve tiles as one netlist of about 266,000
cells and timed on extracted wires, so that every path that crosses a tile
edge is seen whole rather than as a budget on each side. ``make
flat-timing`` runs ``flow/flat_timing.tcl`` in three sessions of the router
on 4 threads, about 21 s in all and 1.8 GB at most:

1. The top's final database (``build/aeq_top/8_finish.odb``) is extracted
   with the platform's rules into ``build/flat_timing/aeq_top.spef``,
   because the flow writes no SPEF of the top. The rules hold one model, so
   this file serves both corners.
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
tiles.

================  ==========================================  ==================  ==================
row               path                                        setup at SS (ps)    hold at FF (ps)
================  ==========================================  ==================  ==================
``stall_gate``    stall register to the tile's clock-gate     +111.6 (tile 11)    +187.9 (tile 4)
                  enables
``stall_memory``  stall register through the multiplexer to   +47.7 (tile 2)      +138.1 (tile 4)
                  the tile memory
``broadcast``     broadcast registers to the tile's input     +129.7 (tile 9)     +90.7 (tile 4)
                  registers
``result``        tile result registers to the chain's        +33.6 (tile 10)     +25.0 (tile 0)
                  registers
``read``          tile memory clock to the read-data          +319.7 (tile 0)     +118.6 (tile 6)
                  register
``command``       tile command registers to the tile memory   +239.9 (tile 6)     +27.0 (tile 0)
================  ==========================================  ==================  ==================

Every row meets at both corners, and the target passes. The tightest
setup is the stall into the memory of tile 2, through ``wd_in[43]``. The
result row meets with 33.6 ps although the top's budget row for it stands
at 500.6 of 330 ps (``aeq_top_route.rst``), because the tiles' results
leave well inside their share.

Shares at the tile pins
-----------------------

For the stall and the broadcast, the arrival at the tile pin is counted
from the mean clock arrival at that tile's own registers, which is where
the tile's constraints put the top's share:

=============  ==============  =====  ==========  ===============
pin            worst arrival   share  tile        verdict
=============  ==============  =====  ==========  ===============
``stall``      239.8 ps        250    tile 7      within
``bcast_*``    333.2 ps        330    tile 9      3.2 ps over
=============  ==============  =====  ==========  ===============

Tile 9's registers see the clock at 419.7 ps on average at SS, 16.6 ps
before the top's mean of 436.3 ps. Counted from the top's mean, as the
top's own budget rows do, its broadcast arrives at about 317 ps and is
within the share. Counted from the tile, the early tile clock takes 3.2 ps more
than the share allows. The path itself still has 129.7 ps of slack, so the
broadcast share needs no change for this layout, but a tile that used its
full share would fail here. Tiles 5 and 11 are next, at 323.5 and
324.8 ps. A share over its budget is reported but does not fail the
target, because the slack of the whole path decides.

Clock skew
----------

Clock arrival at the clock pins of the flip-flops of ``clk``, in ps. The
memories' clock pins are left out, because they are no sinks of the tree.

=========================  ===============  ===============
registers                  SS               FF
=========================  ===============  ===============
top (23,905)               414.2 to 480.8   249.3 to 279.4
tiles (12 x 2,145)         409.8 to 491.8   246.9 to 282.6
tile means                 415.8 to 486.1   252.0 to 277.9
spread over all 49,645     82.0             35.7
=========================  ===============  ===============

Within a tile the registers lie within 12 ps of each other. The latest
tile is tile 4 at both corners. The spread stays inside the 120 ps that the
budget rows leave for skew across the hierarchy, and agrees with the 81 ps
at SS that ``aeq_top_route.rst`` worked out from the views' insertion
delay. At FF it is smaller than the 49 ps given there.

Whole design
------------

The worst hold slack of the flat design is +5.0 ps, at a scan input in
tile 1. The worst setup slack is -13.8 ps, on the top's own input paths
from ``return_in_valid`` to ``u_chain.return_in_beat_q``. These are no
rows and do not fail the target, but they are open. The port budgets count
from the register nearest the mean clock arrival, and with the constraints
read after extraction that register sees the clock at 434 ps. A session of
the top alone at SS, with its tile views and the constraints read after
extraction, misses the same end by 15.8 ps, so the miss belongs to the top
and not to the tiles. The finish stage reported +4.1 ps, with both
corners loaded, scan enable left free and its constraints read before
extraction. Which of these moves the reference register was not looked
into.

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
coupling, since the extraction for timing hands every coupling capacitance
to ground. The tiles are timed
under the top's constraints alone, so the tile's own exceptions do not
apply (its one, on ``bcast_user``, covers a static net). The reset into
the tiles, the scan paths across them and the registers of ``axi_clk``
are not among the rows or in the skew. The command share is not reported
on its own, because ``flow/aeq_top.tcl`` keeps 300 ps for it where the
tile's constraints and ``doc/spec.rst`` give 200 ps, and the flat slack
covers the whole path anyway. No run of ``signoff`` was made.
