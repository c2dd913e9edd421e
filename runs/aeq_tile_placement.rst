Tile through placement
======================

The tile was taken from RTL through synthesis, floorplan, power grid and
placement with ``make tile-place``, and its views were written with ``make
tile-abstract``. Cell counts at other lane counts come from ``make
synth-count LANES=n``. All figures are at the slow corner (SS, 0.63 V,
100 C) with wires estimated from the placement and ideal clocks, and with
scan flip-flops, stitched chains and the RTL's clock gates in place.

Cell counts
-----------

The counts are those of synthesis, before the scan swap and placement.

=====  ======  =========  ===========  ===========
LANES  cells   registers  area (um2)   SLVT cells
=====  ======  =========  ===========  ===========
1      5,898   1,464      937          396
2      10,266  2,145      1,574        688
3      14,152  2,826      2,190        1,129
=====  ======  =========  ===========  ===========

The tile comes in at about half of the 22,000 cells planned for two lanes.
Note that every synthesis run so far relaxed the whole clock, because one
path (below) misses it by almost a cycle, so these counts are those of a
netlist built for a slower clock. With that path taken out, two lanes give
9,687 cells and 2,073 registers at the real clock.

Placed tile
-----------

At two lanes the core is 45.36 x 56.16 um (die 46.44 x 57.24 um), sized for
68% after the scan swap. Placement and repair bring it to 70.5%. The two scan
chains hold 1,072 and 1,073 flip-flops.

The memory command leaves the tile through a multiplexer that the stall pin
selects (``command_pins = stall ? command_previous_q : command_q``), so there
is a combinational path from ``stall`` to every ``mem_*`` output. Its budget
is the stall's 100 ps and the command's 120 ps inside a 678 ps cycle, which
no logic can meet:

::

    578.0  578.0 ^ input external delay
      9.1  587.1 ^ stall (in)
     12.0  599.1 v _11180_/Y (INVx6_ASAP7_75t_SL)
     30.9  629.9 ^ _11187_/Y (INVx4_ASAP7_75t_SL)
     17.0  646.9 v _11183_/Y (INVx4_ASAP7_75t_SL)
     14.0  660.9 ^ _11190_/Y (INVx5_ASAP7_75t_SL)
     45.2  706.0 ^ _11457_/Y (AO22x2_ASAP7_75t_SL)
      2.3  708.3 ^ mem_wdata[61] (out)
    -608.3   slack (VIOLATED)

The same multiplexer loads the stall net with 74 selects, which slows the
stall's way to the clock gate enables, and sits in every command path from
register to pin. We ran the flow a second time on a copy of the tile with
the multiplexer removed (the command driven from ``command_q`` alone) to see
what the rest of the tile does. That copy is not a fix, because the stall
rule needs the held command in the last stall cycle.

================================  =================  ===================
worst slack (ps)                  RTL as written     multiplexer removed
================================  =================  ===================
input to output                   -608.3             none
register to output                -121.2             -7.2
stall to clock gate enable        -86.8              +6.8
input to register                 +4.4               -7.3
register to register              +6.8               +5.0
WNS / TNS                         -608.3 / -45,103   -7.3 / -102.2
cells after placement             10,866             10,057
SLVT share                        9.0%               9.0%
utilization                       70.5%              68.5%
================================  =================  ===================

Without the multiplexer the tile meets the -34 ps aim at placement. Its
worst paths are then the outputs straight from registers (``result_q`` to
``result_data`` and ``command_q`` to ``mem_en``, about 107 ps against 100 ps)
and the broadcast into its input registers. Figures move by 10 to 60 ps
between runs as the netlist changes. So the stall-to-memory path is the one
change the RTL needs. One way is to let the tile see the stall one cycle
early (the stall register's next value, which the sequencer decides a cycle
ahead) and register it inside the tile, so that a local register selects
the multiplexer.

The stall row gives the tile 100 ps from its pin to the clock gates, and that
share has to cover the gate's own setup (60 ps at SS) and the 20 ps setup
uncertainty as well, so 20 ps are left for logic. In the copy without the
multiplexer the enables close (+6.8 ps) because the stall reaches them
through a buffer or two next to the pin, where the floorplan keeps the clock
gates. With the multiplexer on the same net they miss by 87 ps.

Run times
---------

On 4 threads, each stage of the tile takes seconds: synthesis 8.5 s
(400 MB), floorplan 0.6 s, power grid 0.5 s, placement with scan stitch and
repair 6.4 s (450 MB), reports 0.7 s, and the four views 3 s.

Not checked
-----------

Clock tree, routing and hold are not run yet, so hold figures here are with
ideal clocks. The views come from the placed tile and carry an ideal clock.
The netlist has not been proved against the RTL, and the power grid has not
been analysed for drop.
