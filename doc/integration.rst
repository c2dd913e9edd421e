Integration notes
=================

``aeq_top`` is a hard macro that holds one node of the equalizer chain:
twelve ``aeq_tile`` blocks in three rows, fourteen SRAMs and a band of top
logic along the south edge. A chip places one macro for each node and joins
the macros by their reduce and return links, usually through a link hub on
the chip. These notes give what the chip team needs beyond the views, and
what the views leave out.

The figures are those of release 2.1, the layout that commit ``6ecf62b``
builds, from its release run (``make signoff`` from a fresh clone,
``runs/release.rst``, ninth run), and each names the step of that run
that measured it:

=====================  ==========================================================
run                    what it is
=====================  ==========================================================
top sign-off           the whole sign-off run of ``aeq_top`` in the release run
tile sign-off          the whole sign-off run of ``aeq_tile`` in the release run
hand-off views         the LEF and Liberty views that ``make handoff`` wrote in
                       the release run
flat timing            its ``flat-timing`` step (``runs/flat_timing.rst``)
view correlation       its ``view-check`` step (``runs/view_correlation.rst``)
=====================  ==========================================================

Figures marked as estimates rest on the memories' typical-only models or on
a block's timing view.

Placement
---------

The macro is 397.872 x 298.08 um (118,597.7 um2, top sign-off). Its cells
stand at least 1.08 um inside the outline. The abstract LEF obstructs every
layer from M1 to M7 over the whole outline, and a chip can route over the
macro on M8 and M9 only. The pins are drawn at the edge, 0.024 um wide and
0.288 um deep, and are reached from outside. The macro needs no halo for its
own rules.

All the wide interfaces stand on the south edge, on M5, and AXI, clocks,
resets and scan on the west edge, on M4. The north and east edges have no
signal pins. The south edge faces the link hub. Inside, the chain interface
stands in the band directly behind the link pins, so that a beat passes
through in at most 3 cycles. The hub should therefore stand south of the
macro's west part, where the 492 link pins lie (x = 9.2 to 159.2 um).

=============  ==============================================================
orientation    result
=============  ==============================================================
R0             pins south and west, in the order of the tables below
MY             pins south and east, the south order reversed (x becomes
               397.872 - x)
MX, R180       the wide pins face north, for a hub north of the macro (R180
               also reverses their order)
R90, R270,     not allowed, because the pins and the M7 straps would lie
MXR90, MYR90   across their layers' preferred directions
=============  ==============================================================

The pins lie on the platform's tracks (M5 at x = 0.012 um plus a multiple
of 0.048 um, M4 likewise in y) when the macro's origin is on a multiple of
0.048 um. Because the width is a whole number of M5 pitches, a mirrored
macro (MY) needs its origin 0.024 um off that grid to keep its pins on
tracks. Inside the top the tiles stand on multiples of 0.432 um (eight
sites) for the same reason.

Pins
----

The pins below are read from the abstract LEF of the hand-off views, with
``x`` and ``y`` the pin centres in um from the south-west corner in R0.
``flow/top_floorplan.tcl`` places them from ``PIN_SPANS`` in
``flow/aeq_top.tcl``, and a new layout keeps the order. The positions move
only if the die or the units' spans change.

On the south edge the pins run west to east in five groups: the reduce
link, the return link, samples, estimates and symbols, each over the unit
behind it. Within a link, input bit ``i`` and output bit ``i`` stand side
by side, so every adder slice sits at its own pins. Neighbouring pins are
0.288 or 0.336 um apart in the links, 0.24 or 0.288 um in the input streams,
and 0.864 to 0.912 um in the symbols.

=====================================  ======  =============================  ====================================
pins                                   count   x (um)                         order
=====================================  ======  =============================  ====================================
``reduce_in_credit``,                  2       9.180, 9.468
``reduce_out_credit``
``reduce_in_data``,                    240     9.756 to 82.812                ``reduce_in_data[0]``,
``reduce_out_data``                                                           ``reduce_out_data[0]``,
                                                                              ``reduce_in_data[1]`` and so on
``reduce_in_first``,                   2       83.100, 83.436
``reduce_out_first``
``reduce_in_valid``,                   2       83.724, 84.012
``reduce_out_valid``
``return_in_credit``,                  2       84.348, 84.636
``return_out_credit``
``return_in_data``,                    240     84.924 to 157.980              as the reduce data
``return_out_data``
``return_in_first``,                   2       158.268, 158.604
``return_out_first``
``return_in_valid``,                   2       158.892, 159.180
``return_out_valid``
``sample_data``                        96      159.468 to 186.204             bit 0 west
``sample_last``, ``sample_ready``,     3       186.492, 186.780, 187.068
``sample_valid``
``estimate_data``                      96      187.356 to 214.092             bit 0 west
``estimate_ready``,                    2       214.380, 214.668
``estimate_valid``
``symbol_data``                        96      231.036 to 314.556             bit 0 west
``symbol_last``, ``symbol_ready``,     3       315.468, 316.332, 317.196
``symbol_valid``
=====================================  ======  =============================  ====================================

That is 788 pins between x = 9.180 and 317.196 um. The west edge holds 171
pins between y = 1.308 and 78.876 um, along the band of top logic:

=====================================  ======  =============================  ====================================
pins                                   count   y (um)                         order
=====================================  ======  =============================  ====================================
``s_axi_*``                            106     1.308 to 49.212                by name: ``araddr``, ``arready``,
                                                                              ``arvalid``, ``awaddr``, ``awready``,
                                                                              ``awvalid``, ``bready``, ``bresp``,
                                                                              ``bvalid``, ``rdata``, ``rready``,
                                                                              ``rresp``, ``rvalid``, ``wdata``,
                                                                              ``wready``, ``wstrb``, ``wvalid``,
                                                                              each bus from bit 0
``clk``, ``axi_clk``, ``rst_n``,       5       49.692, 50.124, 50.604,
``axi_rst_n``, ``scan_en``                     51.036, 51.516
``scan_in``, ``scan_out``              60      51.948 to 78.876               ``scan_in[0]``, ``scan_out[0]``,
                                                                              ``scan_in[1]`` and so on
=====================================  ======  =============================  ====================================

The ports' directions, widths and budgets are those of ``doc/interface.rst``
(Ports, Port budgets). Note that the LEF gives ``clk`` and ``axi_clk`` the
use ``SIGNAL``, not ``CLOCK``. A chip flow that finds clock pins by their
use must name these two.

Power
-----

The macro has one supply pair. Each of ``VDD`` and ``VSS`` has 37 pins on
M7, straps 0.544 um wide that run the whole height of the die at a pitch of
10.8 um, the first ``VDD`` strap at x = 2.448 um and each ``VSS`` strap
0.64 um west of its ``VDD`` strap. They feed the top's M6 and M5 straps, the
memories' grids and the tiles, whose own supply pins are M5 straps. Both
drop analyses take every strap as an ideal supply over its whole length, so
the chip's M8 grid should cross every strap and via down to it. Fed from
its ends alone, a strap would add the drop along 298 um of M7, which no run
has measured.

Each rail may lose 3% to static drop, with 4 mW taken for each memory, and
the 3% is shared out as 1% inside a tile and 2% in the top (``doc/spec.rst``,
Floorplan). The two add, because the top measures its drop from its M7
pins to the tiles' supply pins, with each tile drawing the power of its own
run, and the tile measures its drop from its own M5 pins to its cells. The
sum of the two worst figures therefore bounds the drop at any cell of the
macro.

======  ================  =================================  =======  ==============
rail    tile, 1% allowed  top, 2% allowed                    sum, 3%  run
======  ================  =================================  =======  ==============
VDD     0.59% (4.11 mV)   1.58% (11.1 mV at ``u_tile_3``)    2.17%    tile sign-off,
                                                                      top sign-off
VSS     0.38% (2.68 mV)   1.46% (10.2 mV at ``u_tile_3``)    1.84%    tile sign-off,
                                                                      top sign-off
======  ================  =================================  =======  ==============

Both analyses are static, at TT and 0.7 V, with the power of the workload
run (330.4 mW for the macro, 13.38 mW for a tile). Each memory counts 8.1
to 8.3 mW in them: what its Liberty gives at the workload's activity (4.1 mW
beside a tile, 4.3 mW in the spine) with the specification's 4 mW added. The
drop and the power are estimates, because they rest on that assumed memory
power.

Clocks
------

``clk`` is the 678 ps core clock and the only fast clock. ``axi_clk`` must
be ``clk`` divided by two outside the block, so that its rising edges fall
on every other rising edge of ``clk``, and at the pins it may lead or lag
``clk`` by at most 50 ps (``doc/spec.rst``, Clocks, resets and modes). The
block has no synchronizer between the domains. Every path between them is
timed in one core cycle, so a free-running or unrelated AXI clock will not
work.

The constraints take the 50 ps as uncertainty on the paths between the two
clocks and set no source latency. Both clocks are thus taken to reach their
pins together:

=========================================  ===========  ==========
paths                                      setup        hold
=========================================  ===========  ==========
within ``clk`` or within ``axi_clk``       20 ps        8 ps
between ``clk`` and ``axi_clk``            70 ps        58 ps
every path in shift mode                   20 ps        8 ps
=========================================  ===========  ==========

The macro's own clock latency is in its Liberty views, as the earliest and
latest register behind each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``). The port budgets of ``doc/interface.rst`` count
from the mean clock arrival at the macro's port registers. A chip's clock
tree should therefore reach the macro's ``clk`` pin that much earlier than
the chip's registers next to the macro, and likewise for ``axi_clk``. A tree
builder that reads the views takes the latest-register arc as the pin's
insertion delay, as the top's own tree does with its tiles.

====================================================  ===========  ===========  ===========  ===============
figure (ps)                                           SS           TT           FF           run
====================================================  ===========  ===========  ===========  ===============
``clk``, earliest and latest register, at a 20 ps     232.3,       184.7,       157.3,       hand-off views
edge on the pin, derated (estimate)                   417.4        328.6        282.2
``axi_clk``, earliest and latest register, likewise   341.7,       269.2,       230.6,       hand-off views
(estimate)                                            393.5        310.8        267.0
``clk``, mean arrival at the port registers           379.5        293.5        248.3        top sign-off
``axi_clk``, mean arrival at the port registers       380.8        299.6        256.5        top sign-off
====================================================  ===========  ===========  ===========  ===============

The view's arcs are estimates because the top's views see the tiles
through the tile's own view. The arcs carry the constraints' derates: the
latest register's arc is scaled by the late derate (1.05) and the
earliest's by the early one (0.95), so a timer that adds them to the pin's
arrival places the registers where the macro's netlist, timed with those
derates, places them. The top's view gives ``clk`` and ``axi_clk`` within
0.3 ps of its netlist at SS, TT and FF, at setup and at hold (view
correlation). The data arcs agree with the netlist within 5 ps or 2% at
every corner, but for the resets (Resets and start-up).

Inside the macro, ``axi_clk``'s registers lie -5.9 ps from the mean of the
top's ``clk`` registers at SS and +4.0 ps at FF (flat timing). The paths
between the two clocks are timed with that offset and meet, and the chip
need not allow for it. The chip balances its own ``clk`` and ``axi_clk``
trees to the macro separately, each against its own mean arrival in the
table above.

In shift mode the divider is bypassed, and both pins take 5 ns clocks of
their own.

Resets and start-up
-------------------

``rst_n`` resets the core and ``axi_rst_n`` the AXI side. Both are active
low and asynchronous at the pin, and each is released inside the block
through a two-flop synchronizer in its own domain. The clocks must run
while a reset is held.

=================  ==================  ========================================
reset              minimum low time    clears
=================  ==================  ========================================
``rst_n``          16 ``clk`` cycles   the core, its copies of the role, ``D``
                                       and ``C``, the credits, the flags and
                                       counters
``axi_rst_n``      8 ``axi_clk``       the AXI slave and the software copy of
                   cycles              ``CONFIG``. A burst in progress runs on
                                       with the settings it was started with
=================  ==================  ========================================

No port accepts a transfer while the logic behind it is in reset, and
``STATUS[2]`` reads 1 until the core is out of reset (``doc/interface.rst``,
Registers and Ordering). A core reset clears the node's place in the
message order of its chain and its link credits. Every node of a chain
must therefore be reset together.

Inside, each reset pin reaches only the clear inputs of its synchronizer,
and the constraints bound that wire to 300 ps instead of a clocked check
(met with 141.7 ps to spare at SS, top sign-off). At the chip the two pins
should be treated as asynchronous. The top's view keeps only a plain
clocked setup arc on them, which gives the clock latency back. Its setup
at the reset pins reads -328.2 ps at SS against +13.1 ps for the netlist
(view correlation). A chip that bounds its resets in the same way must
not rely on the view there.

Credits start at the first ``CONTROL.start`` after a core reset. A sender
starts with no credit and counts every credit pulse from the end of its
reset, and a receiver sends its 16 initial credits on the pins 2 to 17
cycles after that first start (``doc/spec.rst``, Credit links).
``STATUS[1]`` shows that they have been sent. A receiver never sends them
again at a later start. No node may therefore be started before every
node of the chain is out of reset.

Building a chain
----------------

Every node of a chain must be built with the same ``LANES``. The number of
beats in a link message and their order depend on it (a vector message is
``4 LANES`` beats, 12 at three lanes), and nodes of different ``LANES``
would not agree on the messages they pass. At three lanes a node takes one
subcarrier every 64/3 = 21.33 cycles, which at 678 ps is 69 M subcarriers/s,
as long as ``D`` covers the chain's round trip (Choosing ``D``). A 40 MHz
carrier at 30 kHz spacing then takes 448 frames, 19.4 us a symbol.

1. Wire ``reduce_out`` of node ``i`` to ``reduce_in`` of node ``i + 1``, and
   ``return_out`` of node ``i + 1`` to ``return_in`` of node ``i``, including
   the credit wires in the other direction. Up to four cycles of PHY latency a
   hop are allowed each way.
2. Assert ``rst_n`` and ``axi_rst_n`` on every node for at least their
   minimum lengths, and release them.
3. Write ``CONFIG`` on each node: the role (node 0 head, the last node tail,
   the others middle, and a chain of one node single), the same ``D`` and
   the same ``C`` everywhere.
4. Once every node reads ``STATUS[2]`` as 0, start every node
   (``CONTROL.start``).
5. For each burst, deliver the estimate set (``48 C`` beats) and the samples
   of whole symbols to every node, ending with ``sample_last`` on the same
   subcarrier everywhere. Each node returns to idle after its last symbol has
   left. Start every node again for the next burst. ``D`` and ``C`` may be
   changed between bursts without a reset, on every node together.

Choosing ``D``
~~~~~~~~~~~~~~

``D`` frames of 64 cycles must cover one round trip of a message at the head:
from the last op of a step, along the reduce link to the tail, back along
the return link, and through the update (``doc/spec.rst``, Chain depth).
Only the head's chain delay matters, from its ``reduce_out`` pin to its
``return_in`` pin, which is at least ``3 (2N - 3) + 2 (N - 1) P`` cycles for
``N`` nodes and ``P`` cycles of PHY latency a hop. A middle node can hold a
total for a return credit while the update of the node upstream catches up,
so a real chain takes longer.

* Keep ``D = 2`` up to a chain delay of 57 cycles. That covers eight nodes
  wired directly or with one cycle a hop (53 cycles).
* Set ``D = 3`` above that. Eight nodes with four cycles a hop give at
  least 95 cycles (95 to 131, 117 on average, on eight real nodes in the
  testbench), which ``D = 3`` covers with no stall after the first symbol.

A longer round trip costs throughput (the nodes stall), never correctness.
``D = 4`` gains almost nothing over ``D = 3``, because the symbol buffer of
three groups limits the groups in flight from a chain delay of 137 cycles.

Errors
------

``ERRORS`` holds five sticky flags: a beat received with no buffer space on
either link (the beat is dropped), a framing bit that disagrees with the
node's own schedule on either link (the beat is used), and ``sample_last`` on
a beat that does not end a symbol (ignored). Any of the link flags means that
the chain lost its common order. Reset and restart the whole chain.

Scan
----

The macro is timed in two modes. In ``func`` the chip holds ``scan_en`` low.
In ``shift`` it holds ``scan_en`` high, which also opens every clock gate,
and drives both clock pins with 5 ns clocks of their own.

=======================  ==================================================
ports                    use
=======================  ==================================================
``scan_en``              low in ``func``, high in ``shift``
``scan_in[23:0]``,       two chains in each tile, on ``clk``
``scan_out[23:0]``
``scan_in[28:24]``,      the top's core registers, on ``clk``
``scan_out[28:24]``
``scan_in[29]``,         the top's AXI registers, on ``axi_clk``
``scan_out[29]``
=======================  ==================================================

The scan ports are budgeted from the mean clock arrival like the others,
with 50 ps left outside in ``func``, where they carry no data, and 2,500 ps
of the 5 ns cycle in ``shift``. The chains, their lengths and the shift
test are described in ``doc/scan.rst``.

Memories
--------

The fourteen memories are the platform's ``fakeram_256x64`` (twelve, one
beside each tile) and ``fakeram_256x128`` (two, in the spine), each behind
its wrapper. They are models, not memories that can be built:

* Their Liberty has one corner, typical at 0.7 V and 25 C. The constraints
  use it at every corner with a 10% derate on its delays and checks, twice
  that of the cells. Every timing figure on a memory path is therefore an
  estimate.
* They have no layout. In the macro's GDS each of the two memory cells is
  an empty cell of its name, while the tiles' cells carry their own layout
  (``flow/merge_gds.py`` allows the memories alone to stay empty). DRC and
  LVS of the top sign-off took the memories as black boxes with their LEF
  pins.
* Their power is what the Liberty gives with the specification's 4 mW
  added, 8.1 to 8.3 mW each, which makes power and IR drop estimates too
  (see Power).

Before tape-out the chip team must merge the layout of real memories of the
same outline, pins and names into the GDS (or replace the models and rerun
the flow), and time the macro again with those memories' views at every
corner. The figures marked as estimates in these notes change with them.

Views
-----

``make handoff`` builds the macro's views beside its GDS: the abstract LEF,
Liberty timing models at SS, TT and FF, the final netlist with scan, SPEF
at each corner and the scan description, in ``build/aeq_top/abstract/``,
the synthesized netlist in ``build/aeq_top/1_synth.v``, the GDS in
``build/aeq_top/8_finish.gds``, and the constraints in
``constraints/aeq_top.sdc`` (``SIGNOFF_MODE`` selects ``func`` or
``shift``). The tile's views are built beside them, in
``build/aeq_tile/abstract/``, for flat timing of the macro. Each Liberty
view is written in a session of its own and from the constraints without
input drivers, so that no arc counts the driver of the clock, and the
chip's own drivers are timed as they are. The constraints find the
register at the mean clock arrival with a procedure of the installed
sign-off command (``at_mean_arrival``), and read only where that command
is installed. For other timers ``make handoff`` writes each mode's SDC
with those registers and delays resolved on the final layout
(``aeq_top_func.sdc`` and ``aeq_top_shift.sdc`` beside the views), which
``make handoff-check`` reads alone and compares with the constraints
(``runs/handoff_sdc.rst``). It leaves out the top's 400 ps bound on its
tiles' result pins, a budget of the layout inside the macro that a timer
reading the tiles as blocks would not take; the clocked checks through
those pins stay in it.

The top's timing views see each tile through the tile's view, so every
figure that the top's views or its sign-off give for a path through a tile
is an estimate. Flat timing takes the tiles' own netlists and parasitics.
