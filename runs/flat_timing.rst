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

This is also the flat broadcast and stall report of the release layout.
The figures below are from the ``flat-timing`` step of the release run of
release 1.2 (``runs/release.rst``, seventh run: ``make signoff`` from a
fresh clone of commit ``3e423c7``), which wrote its reports to
``build/flat_timing``. The target passed: no slack of the whole design and
no row is negative in either mode at either corner. The sixth run
(``ef71d2b``), which built the same layout, gave the same figures. Release
1.1's figures, which this report replaces, are in ``release.rst`` (fourth
run) and in this file at commit ``98c2cd8``; those of ``efa3aa8``, on which
the gate first failed, are in the failure check below.

Whole design
------------

The worst slack over every endpoint, in ps:

=======  =====  ==================================================  ==================================================
corner   mode   setup                                               hold
=======  =====  ==================================================  ==================================================
SS       func   +11.2, inside ``u_tile_2`` (``two_q[0][3]`` to      +20.8, ``u_tile_0/result_q[3]`` to
                ``word_q[19]`` of lane 1)                           ``u_chain/result_q_beat[0][3]``
FF       func   +153.8, ``symbol_ready`` to                         +8.0, ``u_update/u_recip.quotient[4][1]`` to
                ``u_update/u_symbols.count[4]``                     ``quotient[4][2]`` (scan input)
SS       shift  +175.6, ``axi_rst_n`` into its synchronizer         +20.8, as in ``func``
FF       shift  +228.0, as at SS                                    +8.0, as in ``func``
=======  =====  ==================================================  ==================================================

No endpoint misses. The worst setup at SS lies inside a tile, where the
tile's own sign-off reads +20.1 ps at worst; flat timing takes the tile
under the top's constraints and clock, and why it reads 8.9 ps less there
was not looked into. The ports' budgets count
from the register nearest the mean clock arrival over all registers; on
this layout the top's port paths have 38 ps or more at every corner (the
port-margin probe in ``clock_power.rst``). In ``shift`` the worst setup is
the bound of 300 ps on ``axi_rst_n`` into the first stage of its
synchronizer, because the clocked paths have a 5 ns cycle there.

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
``stall_gate``    stall register to the tile's clock-gate    +179.5 (10)     +357.9 (10)     +289.4 (5)      +172.1 (0)
                  enables
``stall_memory``  stall register through the multiplexer     +127.0 (10)     +288.0 (10)     +251.1 (5)      +133.1 (0)
                  to the tile memory
``broadcast``     broadcast registers to the tile's input    +117.6 (2)      +321.5 (10)     +209.4 (7)      +105.6 (3)
                  registers
``result``        tile result registers to the chain's       +137.1 (10)     +348.2 (10)     +20.8 (0)       +13.8 (0)
                  registers
``read``          tile memory clock to the read-data         +354.7 (5)      +398.0 (5)      +168.2 (8)      +161.5 (8)
                  register
``command``       tile command registers to the tile memory  +302.4 (10)     +434.8 (10)     +126.1 (5)      +49.3 (5)
``reset``         reset copy to the tile's registers         +182.2 (6)      +399.3 (6)      +114.2 (0)      +36.0 (0)
================  =========================================  ==============  ==============  ==============  ==============

The result row's hold, +13.8 ps at FF, is the row that the top's own
timing did not check before the bound took ``-probe``
(``handoff_sdc.rst``); flat timing checks it as it always did.

In the shift mode the rows are the scan chains that cross a tile's edge,
from the top's ``scan_in`` port to the tile's first scan flip-flop and from
its last one to the top's ``scan_out`` port, and the reset. Each row found
its paths at every tile and each worst path ends (or starts) inside the
tile, so these paths are timed whole.

============  ==================================  ==============  ==============  ==============  ==============
row           worst path                          setup at SS     setup at FF     hold at SS      hold at FF
============  ==================================  ==============  ==============  ==============  ==============
``scan_in``   ``scan_in`` port to the tile's SI   +1986.0 (2)     +2210.7 (11)    +72.0 (0)       +14.3 (0)
``scan_out``  tile's last flip-flop to            +1999.5 (7)     +2203.9 (11)    +145.8 (0)      +68.5 (0)
              ``scan_out``
``reset``     reset copy to the tile's registers  +4504.2 (6)     +4721.3 (6)     +114.2 (0)      +36.0 (0)
============  ==================================  ==============  ==============  ==============  ==============

The scan ports are budgeted 2500 ps of the 5 ns cycle from the mean clock
arrival, so the setup figures mainly show that budget.

Shares at the tile pins
-----------------------

For the stall and the broadcast, the latest arrival at the tile pin is
counted from the mean clock arrival at that tile's own registers, which is
where the tile's constraints put the top's share. The shares are fixed
times, so the same ones apply at both corners.

=============  =====  ====================  ====================  ========
pin            share  SS                    FF                    verdict
=============  =====  ====================  ====================  ========
``stall``      250    204.3 ps (tile 6)     138.6 ps (tile 10)    within
``bcast_*``    330    316.5 ps (tile 9)     217.7 ps (tile 9)     within
=============  =====  ====================  ====================  ========

Clock skew
----------

Clock arrival at the clock pins of the flip-flops, in ps, the same in both
modes. The memories' clock pins are left out, because they are no sinks of
the tree.

================================  =====================  =====================
registers                         SS                     FF
================================  =====================  =====================
top, ``clk`` (23,909)             339.4 to 374.0,        223.3 to 248.9,
                                  mean 355.9             mean 234.9
tiles, ``clk`` (12 x 2,145)       342.1 to 367.8         222.8 to 250.5
tile means, ``clk``               350.5 to 362.9         228.9 to 246.3
spread of ``clk`` over 49,649     34.6                   27.7
top, ``axi_clk`` (95)             344.7 to 354.8,        231.5 to 236.3,
                                  mean 352.4             mean 233.8
================================  =====================  =====================

Within a tile the registers lie within 14 ps of each other. The tiles'
means lie -5.4 to +7.0 ps from the top's mean at SS and -6.0 to +11.4 ps
at FF (``make targets``). ``axi_clk``'s registers lie -3.5 ps from the
top's ``clk`` mean at SS and -1.1 ps at FF (``make targets``). The spread
stays inside the 120 ps that the budget rows leave for skew across the
hierarchy.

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

No LEF is read, so the top's fill and tap cells become empty boxes. On
``efa3aa8``, 283 drivers had no parasitics, all unconnected outputs: in
each tile 18 carry outputs of full adders and one tie cell, and at the top
45 carry and 10 sum outputs of full adders. On release 1.1's layout the
sessions reported 345 such drivers; which they are was not listed again,
nor counted on release 1.2's. The four ``bcast_user`` pins of a tile are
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
