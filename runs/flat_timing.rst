Flat timing across the hierarchy
================================

The top is linked with its twelve tiles as one netlist and timed on
extracted wires, so that every path that crosses a tile edge is seen whole
rather than as a budget on each side. ``make flat-timing`` runs
``flow/flat_timing.tcl`` in five sessions of the router, one after the
other on 4 threads:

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
release 2.0, the first at three lanes (``runs/release.rst``, eighth run,
which was ``make signoff`` from a fresh clone of commit ``a9dcf21``). It
wrote its reports to ``build/flat_timing``. The target passed in 36 s. No
slack of the whole design and no row is negative in either mode at either
corner, and no endpoint misses in any session.

Release 1.2's figures (two lanes, the release run of ``3e423c7``), which
this report replaces, are in ``release.rst`` (seventh run) and in this file
as commit ``3f69ce9`` recorded it. Those of ``efa3aa8``, on which the gate
first failed, are in the failure check below.

Whole design
------------

The worst slack over every endpoint, in ps:

=======  =====  ==================================================  ==================================================
corner   mode   setup                                               hold
=======  =====  ==================================================  ==================================================
SS       func   +15.2, ``symbol_ready`` to                          +24.9, inside ``u_tile_0`` (``ctrl_q[22]`` to
                ``u_update/u_symbols.symbol_data[69]``              ``command_previous_q[44]``, scan input)
FF       func   +144.6, ``symbol_ready`` to                         +5.7, inside ``u_tile_3``
                ``u_update/u_symbols.symbol_data[20]``              (``g_entry[8].value_q[30]`` to
                                                                    ``g_entry[10].value_q[30]``, scan input)
SS       shift  +203.0, ``rst_n`` into its synchronizer             +24.9, as in ``func``
FF       shift  +240.5, as at SS                                    +5.7, as in ``func``
=======  =====  ==================================================  ==================================================

The worst setup in ``func`` is the input setup of ``symbol_ready`` at both
corners. The ports' budgets count from the register nearest the mean clock
arrival over all registers, so a port path reads a little differently here
than in the flow. On this layout the port-margin probe read this path at
+17.6 ps in the flow and +15.2 ps flat, and no input setup more than 2.5 ps
lower flat than in the flow, which the finish stage's 10 ps margin covers
(``clock_power.rst``). The worst hold lies inside a tile on a scan input,
in both modes. In ``shift`` the worst setup is the bound of 300 ps on
``rst_n`` into the reset pin of its synchronizer's second stage
(``u_core_reset_sync.rst_sync_n``), because the clocked paths have a 5 ns
cycle there.

Rows
----

The stall row of the budget table is split in two, because the stall ends
both at the tile's clock-gate enables and, through the re-read
multiplexer, at the tile's memory. At three lanes each side of the spine
has a stall register and broadcast registers of its own. Tiles 0, 1, 4, 5,
8 and 9, west of the spine, take ``u_sequencer/stall``, ``bcast_data`` and
``bcast_ctrl``. Tiles 2, 3, 6, 7, 10 and 11, east of it, take
``stall_copy``, ``bcast_data_copy`` and ``bcast_ctrl_copy``. The flow reads
both stall registers (``STALL_REGISTERS`` in ``flow/aeq_top.tcl``) and
stops unless each name matches exactly one cell, so every tile's stall
rows run from the register on its own side. The broadcast row is taken
through the tile's ``bcast_*`` pins and needs no such list. The reset row
runs from the tile's own ``tile_reset_n`` register into the tile. Each
figure is the worst over the twelve tiles, in ps, with that tile.

================  =========================================  ==============  ==============  ==============  ==============
row               path                                       setup at SS     setup at FF     hold at SS      hold at FF
================  =========================================  ==============  ==============  ==============  ==============
``stall_gate``    stall register of the tile's side to the   +89.6 (1)       +306.3 (5)      +307.1 (3)      +164.1 (3)
                  tile's clock-gate enables
``stall_memory``  stall register of the tile's side through  +44.3 (1)       +232.7 (5)      +286.6 (3)      +145.8 (3)
                  the multiplexer to the tile memory
``broadcast``     broadcast registers of the tile's side to  +191.7 (9)      +373.1 (9)      +166.6 (5)      +72.5 (0)
                  the tile's input registers
``result``        tile result registers to the chain's       +126.9 (2)      +330.4 (11)     +28.2 (1)       +18.5 (1)
                  registers
``read``          tile memory clock to the read-data         +377.4 (6)      +410.9 (6)      +129.3 (11)     +141.1 (11)
                  register
``command``       tile command registers to the tile memory  +175.7 (3)      +369.5 (3)      +144.8 (6)      +59.7 (6)
``reset``         reset copy to the tile's registers         +210.2 (6)      +415.7 (6)      +116.6 (9)      +49.8 (9)
================  =========================================  ==============  ==============  ==============  ==============

The stall's setup is worst at a tile west of the spine at both corners
(``u_sequencer/stall``), and its hold at tile 3, east of it
(``stall_copy``). The result row's hold, +18.5 ps at FF, is the row that
the top's own timing did not check before the bound took ``-probe``
(``handoff_sdc.rst``). Flat timing checks it as it always did.

In the shift mode the rows are the scan chains that cross a tile's edge,
from the top's ``scan_in`` port to the tile's first scan flip-flop and from
its last one to the top's ``scan_out`` port, and the reset. Each row found
its paths at every tile and each worst path ends (or starts) inside the
tile, so these paths are timed whole.

============  ==================================  ==============  ==============  ==============  ==============
row           worst path                          setup at SS     setup at FF     hold at SS      hold at FF
============  ==================================  ==============  ==============  ==============  ==============
``scan_in``   ``scan_in`` port to the tile's SI   +2015.1 (11)    +2227.1 (11)    +115.5 (1)      +33.9 (0)
``scan_out``  tile's last flip-flop to            +1968.8 (11)    +2175.7 (11)    +163.7 (0)      +90.2 (0)
              ``scan_out``
``reset``     reset copy to the tile's registers  +4532.2 (6)     +4737.7 (6)     +116.6 (9)      +49.8 (9)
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
``stall``      250    244.5 ps (tile 1)     162.9 ps (tile 5)     within
``bcast_*``    330    256.6 ps (tile 9)     167.2 ps (tile 9)     within
=============  =====  ====================  ====================  ========

The stall is the tight one, with 5.5 ps of its share left at tile 1 at SS.
The trial layouts that gave each side of the spine its own registers, and
what the shares read before that, are in ``three_lanes.rst``.

Clock skew
----------

Clock arrival at the clock pins of the flip-flops, in ps, the same in both
modes. The memories' clock pins are left out, because they are no sinks of
the tree.

================================  =====================  =====================
registers                         SS                     FF
================================  =====================  =====================
top, ``clk`` (28,056)             374.7 to 426.9,        243.6 to 271.2,
                                  mean 396.9             mean 255.1
tiles, ``clk`` (12 x 2,826)       375.3 to 401.6         242.5 to 274.9
tile means, ``clk``               388.1 to 397.2         249.2 to 271.3
spread of ``clk`` over 61,968     52.2                   32.4
top, ``axi_clk`` (95)             380.2 to 384.1,        252.7 to 258.2,
                                  mean 382.1             mean 254.9
================================  =====================  =====================

Within a tile the registers lie within 17.2 ps of each other at SS and
10.3 ps at FF. The tiles' means lie -8.8 to +0.3 ps from the top's mean at
SS and -5.9 to +16.2 ps at FF (``make targets``). The aim of about 10 ps
at SS holds. The +16.2 ps of tile 3 at FF is listed in ``signoff/pending``
(``targets:tile_clock_offset_FF``), and the feeds tried on it are in
``three_lanes.rst``. ``axi_clk``'s registers lie -14.8 ps from the top's
``clk`` mean at SS and -0.2 ps at FF (``make targets``). The spread stays
inside the 120 ps that the budget rows leave for skew across the
hierarchy.

Failure check
-------------

The flat-timing step of commit ``efa3aa8`` (two lanes) failed on a real
miss, which the earlier target, judging its rows alone, had passed::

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
45 carry and 10 sum outputs of full adders. The sessions reported 345 such
drivers on release 1.1's layout, 307 on release 1.2's and 419 on release
2.0's. Which they are was not listed again. The four ``bcast_user`` pins of
a tile are tied to one net at the top, so the four port nets of the tile's
SPEF are summed onto it, which the router warns of. That net is static.

Not checked
-----------

TT was not run. The wires carry no coupling of their own, since the timer
counts every coupling capacitance to ground. The tiles are timed under the
top's constraints alone, so the tile's own exceptions do not apply (its
one, on ``bcast_user``, covers a static net). The shift mode has no rows
for the stall, broadcast and memory paths, which it times in its 5 ns cycle
with the rest of the design. Whether the copies east of the spine hold the
same values as their originals is not checked here, but by the sequencer's
unit bench in every cycle. The command share is reported by the top's own
budget rows (``aeq_top_route.rst``), not here. The sessions run one after
the other, so that no more than 4 threads run at once.
