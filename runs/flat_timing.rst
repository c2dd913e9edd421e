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
The figures below are from the ``flat-timing`` step of the release run
(``runs/release.rst``, fourth run: ``make signoff`` from a fresh clone of
commit ``98c2cd8``, release 1.1), which wrote its reports to
``build/flat_timing``. The target
passed: no slack of the whole design and no row is negative in either mode
at either corner. The same layout, built by the trial of the fourth round
in ``closure.rst`` before the release run, gave the same figures (``make
flat-timing THREADS=4``). The earlier layouts' figures, which this report
replaces, are in ``closure.rst`` and ``release.rst``; those of ``efa3aa8``, on which the
gate first failed, are in the failure check below.

Whole design
------------

The worst slack over every endpoint, in ps:

=======  =====  ==================================================  ==================================================
corner   mode   setup                                               hold
=======  =====  ==================================================  ==================================================
SS       func   +4.1, ``u_update/u_symbols.read_index[2]`` to       +22.1, ``symbol_ready`` to ``symbol_data[46]``
                ``symbol_data[76]``
FF       func   +146.0, ``symbol_ready`` to ``symbol_data[84]``     +0.1, ``symbol_ready`` to ``symbol_data[68]``
SS       shift  +112.9, ``rst_n`` into its synchronizer             +22.1, as in ``func``
FF       shift  +196.9, as at SS                                    +0.1, as in ``func``
=======  =====  ==================================================  ==================================================

No endpoint misses; the hold at FF meets with 0.1 ps to spare. The ports' budgets count from the register nearest
the mean clock arrival over all registers, which here lies in a tile; its
clock leaves the top's tree after two levels, so port paths get less clock
pessimism removal than in the top's own timing (``closure.rst``, Third
round). In ``shift`` the worst setup is the bound of 300 ps on ``rst_n``
into the first stage of its synchronizer, because the clocked paths have a
5 ns cycle there.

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
``stall_gate``    stall register to the tile's clock-gate    +161.9 (11)     +349.6 (6)      +290.8 (7)      +175.7 (7)
                  enables
``stall_memory``  stall register through the multiplexer     +109.9 (11)     +281.6 (6)      +251.7 (7)      +136.3 (7)
                  to the tile memory
``broadcast``     broadcast registers to the tile's input    +170.3 (9)      +337.3 (9)      +174.7 (7)      +95.4 (7)
                  registers
``result``        tile result registers to the chain's       +115.5 (10)     +328.0 (10)     +48.6 (0)       +23.0 (1)
                  registers
``read``          tile memory clock to the read-data         +340.9 (6)      +394.5 (6)      +151.9 (11)     +154.1 (11)
                  register
``command``       tile command registers to the tile memory  +297.7 (3)      +432.6 (3)      +146.4 (6)      +56.2 (6)
``reset``         reset copy to the tile's registers         +162.0 (6)      +386.1 (6)      +100.9 (9)      +43.0 (9)
================  =========================================  ==============  ==============  ==============  ==============

In the shift mode the rows are the scan chains that cross a tile's edge,
from the top's ``scan_in`` port to the tile's first scan flip-flop and from
its last one to the top's ``scan_out`` port, and the reset. Each row found
its paths at every tile and each worst path ends (or starts) inside the
tile, so these paths are timed whole.

============  ==================================  ==============  ==============  ==============  ==============
row           worst path                          setup at SS     setup at FF     hold at SS      hold at FF
============  ==================================  ==============  ==============  ==============  ==============
``scan_in``   ``scan_in`` port to the tile's SI   +1930.4 (10)    +2175.0 (10)    +78.8 (0)       +22.5 (0)
``scan_out``  tile's last flip-flop to            +1911.8 (7)     +2145.0 (7)     +165.8 (0)      +72.2 (4)
              ``scan_out``
``reset``     reset copy to the tile's registers  +4484.0 (6)     +4708.1 (6)     +100.9 (9)      +43.0 (9)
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
``stall``      250    196.5 ps (tile 6)     143.3 ps (tile 6)     within
``bcast_*``    330    261.7 ps (tile 11)    200.4 ps (tile 5)     within
=============  =====  ====================  ====================  ========

Clock skew
----------

Clock arrival at the clock pins of the flip-flops, in ps, the same in both
modes. The memories' clock pins are left out, because they are no sinks of
the tree.

================================  =====================  =====================
registers                         SS                     FF
================================  =====================  =====================
top, ``clk`` (23,912)             546.9 to 591.4,        340.7 to 361.2,
                                  mean 559.5             mean 351.9
tiles, ``clk`` (12 x 2,145)       548.5 to 570.8         334.7 to 358.2
tile means, ``clk``               556.1 to 565.4         338.8 to 353.2
spread of ``clk`` over 49,652     44.5                   26.5
top, ``axi_clk`` (95)             574.0 to 575.8,        332.9 to 334.1,
                                  mean 575.1             mean 333.6
================================  =====================  =====================

Within a tile the registers lie within 13 ps of each other. The tiles'
means lie -3.4 to +5.9 ps from the top's mean at SS and -13.1 to +1.3 ps
at FF (``make targets``); ``u_tile_1``, +26.5 ps at SS in release 1.0,
lies +3.9 ps (``closure.rst``, Fourth round). The spread at SS is that of
the top's own registers. ``axi_clk``'s registers lie +15.6 ps from the
top's ``clk`` mean at SS and -18.3 ps at FF (``make targets``). The spread stays inside
the 120 ps that the budget rows leave for skew across the hierarchy.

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
45 carry and 10 sum outputs of full adders. On the release layout the
sessions report 345 such drivers; which they are was not listed again. The four ``bcast_user`` pins of a tile are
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
