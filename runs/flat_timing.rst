Flat timing across the hierarchy
================================

The top was linked with its twelve tiles as one netlist of about 266,000
cells and timed on extracted wires, so that every path that crosses a tile
edge is seen whole rather than as a budget on each side. ``make
flat-timing`` runs ``flow/flat_timing.tcl`` in five sessions of the router,
one after the other on 4 threads:

1. The top's final database (``build/aeq_top/8_finish.odb``) is extracted
   with the platform's rules and via resistances into
   ``FLAT_DIR/aeq_top.spef``, as the finish stage does. The rules hold one
   model, so this file serves both corners.
2. For each corner (SS, FF) and each mode (``func``, ``shift``), the top's
   final netlist and the tile's final netlist
   (``build/aeq_tile/abstract/aeq_tile.v``, one module for all twelve
   instances) are linked flat. The top's SPEF is read, then the tile's
   ``aeq_tile_SS.spef`` or ``aeq_tile_FF.spef`` once for each instance with
   ``read_spef -path u_tile_N``, and then ``constraints/aeq_top.sdc`` with
   ``SIGNOFF_MODE`` set to the mode, ``scan_en`` held by case analysis
   (low in ``func``, high in ``shift``) and the clocks propagated. Setup
   and hold are both reported.

The constraints are read after the wires, so the register that the port
budgets count from is picked on extracted clock arrivals. Each session
writes ``FLAT_DIR/flat_CORNER_MODE.txt`` (``flat_SS_func.txt`` and so on).

The target fails if an input file is missing, if a row finds no path at
some tile or its worst path does not start or end inside the tile where it
should, or if any slack in the reports is negative: a row's, or the worst
setup or hold of the whole design. A negative slack stays open only while
``signoff/pending`` lists its name with the figure it may reach at worst as
the second field, and it fails again once it gets worse than that figure.
The names are ``flat_timing_CORNER_MODE_CHECK`` for the whole design and
``flat_timing_CORNER_MODE_CHECK_ROW`` for a row, for example::

    flat_timing_SS_func_setup  -10.7 ps at SS, reduce_in_valid to u_chain/reduce_in_beat_q[50]

The run
-------

The figures below are from ``make flat-timing FLAT_DIR=build/flat_wt
THREADS=4``, run on 24 December 2026 at 11:00 UTC. It took 39.5 s in all
(6 s for the extraction and 8 to 9 s for each session) and 1.9 GB at
most. It read the top's
``8_finish.odb`` and ``8_finish.v`` of 07:30 UTC and the tile's
``aeq_tile.v``, ``aeq_tile_SS.spef`` and ``aeq_tile_FF.spef`` of 06:19
UTC, the layout recorded in ``aeq_top_route.rst``. The target failed on
the whole design's setup at SS (see below) and on nothing else.

Whole design
------------

The worst slack over every endpoint, in ps:

=======  =====  ===========  ==================================================================
corner   mode   setup        hold
=======  =====  ===========  ==================================================================
SS       func   **-10.7**    +21.2, tile 5, ``g_entry[2].value_q[19]`` to ``g_entry[8]`` SI
FF       func   +140.6       +5.0, tile 1, ``g_entry[7].value_q[8]`` to ``g_entry[3]`` SI
SS       shift  +157.9       +21.2, as in ``func``
FF       shift  +224.3       +5.0, as in ``func``
=======  =====  ===========  ==================================================================

The worst setup at FF in ``func`` is ``symbol_ready`` into the update's
symbol buffer. In ``shift`` the worst setup is the bound of 300 ps on
``rst_n`` into the first stage of its synchronizer, because the clocked
paths have a 5 ns cycle there. The worst hold of every session is a scan path inside
a tile, which the tile's own timing sees as well.

At SS in ``func`` 31 endpoints miss, by -90.2 ps in all: 18 from
``reduce_in_valid`` into the chain's ``reduce_in_beat_q``, 12 from
``symbol_ready`` into the update's ``symbol_data``, and one from
``return_in_valid``. The worst of them::

    Startpoint: reduce_in_valid (input port clocked by clk)
    Endpoint: u_chain/reduce_in_beat_q[50]$_DFFE_PP_
                          479.2  479.2   clock network delay (propagated)
                          270.0  749.2 v input external delay
                         1057.1   data arrival time
                          402.9 1080.9   clock network delay (propagated)
                         1046.4   data required time
                          -10.7   slack (VIOLATED)

The input delay counts from the register nearest the mean clock arrival,
at 479.2 ps. That mean takes in the tiles' registers, about 14 ps after the
top's own mean, and the capturing register gets its clock 76 ps before
it. The path also carries four buffers of the hold repair (146 ps). The
top's own timing and sign-off, which see the tiles through their views,
meet these paths. The miss is left to the layout, and the constraints
were not changed for it.

Rows
----

The stall row of the budget table is split in two, because the stall ends
both at the tile's clock-gate enables and, through the re-read
multiplexer, at the tile's memory. The reset row runs from the tile's own
``tile_reset_n`` register into the tile. Each figure is the worst over the
twelve tiles, in ps, with that tile.

================  =========================================  ==============  ==============  ==============  ==============
row               path                                       setup at SS     setup at FF     hold at SS      hold at FF
================  =========================================  ==============  ==============  ==============  ==============
``stall_gate``    stall register to the tile's clock-gate    +157.6 (2)      +352.1 (2)      +295.0 (5)      +179.2 (5)
                  enables
``stall_memory``  stall register through the multiplexer     +92.7 (2)       +271.8 (2)      +271.0 (5)      +144.9 (5)
                  to the tile memory
``broadcast``     broadcast registers to the tile's input    +192.7 (11)     +357.0 (11)     +149.5 (5)      +84.2 (5)
                  registers
``result``        tile result registers to the chain's       +26.6 (6)       +302.1 (11)     +74.3 (0)       +31.7 (1)
                  registers
``read``          tile memory clock to the read-data         +421.2 (7)      +428.1 (7)      +102.6 (2)      +129.3 (2)
                  register
``command``       tile command registers to the tile memory  +245.5 (2)      +406.2 (2)      +159.4 (7)      +65.1 (7)
``reset``         reset copy to the tile's registers         +209.3 (3)      +422.5 (6)      +86.7 (5)       +41.1 (5)
================  =========================================  ==============  ==============  ==============  ==============

In the shift mode the rows are the scan chains that cross a tile's edge,
from the top's ``scan_in`` port to the tile's first scan flip-flop and from
its last one to the top's ``scan_out`` port, and the reset. Each row found
its paths at every tile and each worst path ends (or starts) inside the
tile, so these paths are timed whole.

============  ==================================  ==============  ==============  ==============  ==============
row           worst path                          setup at SS     setup at FF     hold at SS      hold at FF
============  ==================================  ==============  ==============  ==============  ==============
``scan_in``   ``scan_in`` port to the tile's SI   +1984.6 (11)    +2205.0 (6)     +69.0 (4)       +29.8 (0)
``scan_out``  tile's last flip-flop to            +1972.7 (6)     +2191.2 (7)     +132.3 (0)      +61.7 (0)
              ``scan_out``
``reset``     reset copy to the tile's registers  +4531.3 (3)     +4744.5 (6)     +86.7 (5)       +41.1 (5)
============  ==================================  ==============  ==============  ==============  ==============

The worst ``scan_in`` hold, at FF, is ``scan_in[1]`` to
``u_tile_0/bcast_data_q[1]`` SI. The scan ports are budgeted 2500 ps of
the 5 ns cycle from the mean clock arrival, so the setup figures mainly
show that budget.

Shares at the tile pins
-----------------------

For the stall and the broadcast, the latest arrival at the tile pin is
counted from the mean clock arrival at that tile's own registers, which is
where the tile's constraints put the top's share. The shares are fixed
times, so the same ones apply at both corners.

=============  =====  ====================  ====================  ========
pin            share  SS                    FF                    verdict
=============  =====  ====================  ====================  ========
``stall``      250    190.9 ps (tile 7)     139.4 ps (tile 6)     within
``bcast_*``    330    289.0 ps (tile 11)    207.4 ps (tile 11)    within
=============  =====  ====================  ====================  ========

Clock skew
----------

Clock arrival at the clock pins of the flip-flops, in ps, the same in both
modes. The memories' clock pins are left out, because they are no sinks of
the tree.

================================  ===============  ===============
registers                         SS               FF
================================  ===============  ===============
top, ``clk`` (23,913)             447.7 to 473.2   276.0 to 291.1
tiles, ``clk`` (12 x 2,145)       471.6 to 502.8   278.7 to 300.6
tile means, ``clk``               477.6 to 497.1   283.8 to 295.9
spread of ``clk`` over 49,653     55.0             24.6
top, ``axi_clk`` (95)             534.1 to 536.1   311.1 to 312.1
================================  ===============  ===============

Within a tile the registers lie within 12 ps of each other. The spread
stays inside the 120 ps that the budget rows leave for skew across the
hierarchy, but the tiles' registers come 5 to 35 ps after the top's at
SS: the top's tree balanced the tiles' clock pins with the insertion
delay of their views, and the tiles' own netlists and wires give more.
Why the views fall short was not looked into. The registers of
``axi_clk`` all stand in the top and lie within 2 ps of each other, 61 to
88 ps after the top's ``clk`` registers at SS. In the functional mode
``axi_clk`` is generated on its own pin, and the timer finds no way from
``clk`` to it, so its latency counts from that pin. The crossings between
the two clocks carry 70 ps of setup uncertainty for this, and meet.

Failure check
-------------

The run above failed on a real miss, which the earlier target, judging
its rows alone, had passed::

    flat_timing_SS_func_setup: FAIL, -10.7 ps
    flat timing: FAIL

Copies of the four reports in a scratch folder, with the whole-design hold
at FF in ``func`` set from +5.0 to -2.0 ps, were checked with the sessions
held back by ``make -o`` (``make flat-timing FLAT_DIR=build/flat_wt_bad
THREADS=4 -o build/flat_wt_bad/flat_SS_func.txt`` and so on):

===========================================================  =======================================================
``signoff/pending``                                          result
===========================================================  =======================================================
empty                                                        both misses FAIL
``flat_timing_SS_func_setup  -10.7 ps ...``                  SS setup open, FF hold FAIL
and ``flat_timing_FF_func_hold  -1.0 ps ...``                FF hold FAIL, ``worse than the -1.0 ps listed``
and ``flat_timing_FF_func_hold  at FF ...``                  FF hold FAIL, ``listed without its figure``
and ``flat_timing_FF_func_hold  -2.0 ps ...``                both open, ``flat timing: PASS``
===========================================================  =======================================================

``signoff/pending`` was emptied again afterwards. A scratch copy of the
script that expected the worst ``scan_in`` path to start inside the tile
stopped with ``the worst scan_in path at u_tile_0 has its start at
scan_in[0], outside the tile``, and a session with ``SIGNOFF_MODE=test``
stopped with ``no mode 'test'``.

Inputs worth knowing
--------------------

No LEF is read, so the top's fill and tap cells become empty boxes. Of the
drivers, 283 have no parasitics, all unconnected outputs: in each tile 18
carry outputs of full adders and one tie cell, and at the top 45 carry and
10 sum outputs of full adders. The four ``bcast_user`` pins of a tile are
tied to one net at the top, so the four port nets of the tile's SPEF are
summed onto it, which the router warns of. That net is static.

Not checked
-----------

TT was not run. The wires carry no coupling of their own, since the timer
counts every coupling capacitance to ground. The tiles are timed under the
top's constraints alone, so the tile's own exceptions do not apply (its
one, on ``bcast_user``, covers a static net). The shift mode has no rows
for the stall, broadcast and memory paths, which it times in its 5 ns
cycle with the rest of the design. The command share is reported by the
top's own budget rows (``aeq_top_route.rst``), not here. The sessions run
one after the other, so that no more than 4 threads run at once.
