Scan chains
===========

Every flip-flop of the macro is a scan flip-flop (ASAP7 ``SDFH``), except the
four flip-flops of the two reset synchronizers at the top. The flow swaps
them in at the floorplan and stitches the chains by location after global
placement, with each clock domain on chains of its own. A tile has two
chains. The top has 30: the 24 tile chains, taken straight from its ports
to the tiles (``u_tile_N`` on ``scan_in[2N]`` and ``scan_in[2N+1]``), five
chains of its own core registers and one of its AXI registers. Every chain
runs from ``scan_in[k]`` to ``scan_out[k]`` of the same index.

``make handoff`` traces the chains of each level's finished netlist and
writes them beside the level's views, in
``build/aeq_tile/abstract/aeq_tile_scan.txt`` and
``build/aeq_top/abstract/aeq_top_scan.txt``. The file gives the shift
protocol, a table of the chains and the flip-flops of each chain in shift
order. The protocol is read from the shift and functional modes of the
level's constraints and checked against the netlist, and the target fails
when a netlist is missing, a chain is broken, a flip-flop takes its clock
from anything but a clock port, a chain mixes clocks, or a flip-flop or
clock gate takes its scan enable from anything but ``scan_en``.

Shift and capture
-----------------

The table gives the ports of the top. A tile alone has ``clk``, ``rst_n``
and two chains, and its ``rst_n`` may take any level, since every flip-flop
of the tile is on a chain.

=============  ====================  ====================  ===================================
port           shift                 capture               note
=============  ====================  ====================  ===================================
``scan_en``    1                     0                     0 in functional mode; it is also
                                                           the test enable of every clock gate
``clk``        5 ns (200 MHz)        one rising edge       rising edges in phase with
                                                           ``axi_clk``
``axi_clk``    5 ns (200 MHz)        one rising edge       its own clock, so the divider that
                                                           makes it in functional mode must be
                                                           bypassed
``rst_n``      1                     1                     not needed for shift (see below)
``axi_rst_n``  1                     1                     not needed for shift (see below)
``scan_in``    chain inputs          any                   held for the shift that follows
``scan_out``   chain outputs         any                   read during the shift
=============  ====================  ====================  ===================================

There is no test-mode port. With ``scan_en`` high every scan flip-flop takes
its SI input and every clock gate is open, so the shift depends on no other
input. A pattern is loaded in as many cycles as the longest chain holds
flip-flops (1,073 in a tile and 4,783 at the top in the run below).

The shift mode of the top's constraints leaves 2.5 ns of the 5 ns cycle
outside the block on every ``scan_in`` and ``scan_out`` bit, counted from the
mean clock arrival at the block's registers, with a minimum of zero.

Polarity
--------

``SDFH`` has QN alone, so every stage of a chain inverts. A bit shifted in at
``scan_in[k]`` comes out at ``scan_out[k]`` after as many rising edges as the
chain holds flip-flops, true where that count is even and inverted where it
is odd (in the run below no inverter stands between stages). In a tile, for
example, a bit shifted into ``scan_in[0]`` comes out true 1,072 edges later,
and one shifted into ``scan_in[1]`` comes out inverted 1,073 edges later.
The description gives each chain's output polarity, and for every flip-flop
whether it stores the bit shifted in true or inverted. The flip-flop's QN
shows its state inverted.

Resets
------

The scan flip-flops have no set or reset pin, since every register of the
RTL except the synchronizers resets, if at all, through its D input. The
shift therefore reads neither reset, and the shift simulation drives both at
random. The four synchronizer flip-flops (``u_core_reset_sync`` on ``clk``,
``u_axi_reset_sync`` on ``axi_clk``) are on no chain, and they are cleared
while their pin is low. Both resets should be held high through shift and
capture, so that these flip-flops read 1 from the second edge after the
release, and the reset registers on the chains capture a released reset.
The specification (Clocks, resets and modes) states no reset level for the
shift mode.

Chains
------

The lengths below are those of the finished netlists of release 2.1, the
layout that commit ``6ecf62b`` builds, traced by the description step of
``make handoff`` in its release run (``build/LEVEL/abstract/LEVEL_scan.txt``).
They move with the layout.

=====  ==========  ==============  ===========  =====================  ==============================
level  chains      flip-flops      clock        output                 contents
=====  ==========  ==============  ===========  =====================  ==============================
tile   0           1,413           ``clk``      inverted               half of the tile
tile   1           1,413           ``clk``      inverted               the other half
top    0 to 23     1,413 each      ``clk``      inverted               the tiles' chains
top    24          6,388           ``clk``      true                   chain interface, register file
                                                                       (core side)
top    25          6,388           ``clk``      true                   chain interface, sequencer
top    26          6,388           ``clk``      true                   sequencer, update
top    27          6,388           ``clk``      true                   update
top    28          6,388           ``clk``      true                   update
top    29          94              ``axi_clk``  true                   register file (AXI side)
=====  ==========  ==============  ===========  =====================  ==============================

The top's own reset registers (``core_reset_center_n``, ``unit_reset_n``
and the twelve ``tile_reset_n`` copies) lie on chains 24, 25, 27 and 28,
and ``axi_unit_reset_n`` on chain 29.

A level holds 2,826 scan flip-flops in a tile and 65,946 at the top, with the
tiles. A full load or unload takes 6,388 shift cycles. Capture is not simulated. The shift simulation covers the shift
itself (``runs/scan_shift.rst``), and timing covers the chains in the shift
mode.
