Top from placement to GDS
=========================

The top was taken from synthesis through placement, the clock tree,
routing, the ECO stage and the finish with ``make top-finish`` on 4
threads, on the tile's final views. Synthesis keeps the sequencer, the
update, the register file and the chain as modules (``equivalence.rst``),
and the layout flattens them. Setup is at SS and hold at FF, both in one
session with the two corners loaded. From the global route on, wires are
those of the global routes, and from detailed routing on, extracted with
the platform's rules and via resistances.

Stages
------

==============  ==========  ========  ==========  ========  ===  =====  ======
stage           setup (ps)  TNS (ps)  hold (ps)   overflow  DRC  wall   peak
==============  ==========  ========  ==========  ========  ===  =====  ======
placement       +23.6       0         +18.4 [1]_
clock tree      -2.5        -3.6      +5.8                       81 s   2.4 GB
global route    -1.5        -1.5      +8.3        0              56 s   2.4 GB
detailed route  -37.6       -157.1    +8.4                  0    440 s  4.2 GB
ECO             +1.2        0         +8.4                  0    247 s  3.7 GB
finish          +1.3        0         +8.4                       25 s   1.8 GB
==============  ==========  ========  ==========  ========  ===  =====  ======

.. [1] Register to register at SS with ideal clocks, as the placement
   report gives it; its input paths meet with +33.0 ps.

The whole flow took about 16 minutes. Synthesis gave 90,188 cells. The
final layout has 127,962 cells with 4,859 taps, 149,776 fill cells and
1.00 m of signal wire. Detailed routing started from 154,433 violations and
reached none. The extracted wires left three ends of the register file
short, by up to 37.6 ps, all paths from ``axi_clk`` registers to ``clk``
registers behind strings of seven hold buffers. The ECO stage repaired them
on the routed database and routed again, to +1.2 ps. Port buffers were put
back behind ``reduce_in_valid`` and ``sample_valid`` after repair had
taken them out. Hold repair left 4,988 cells named for hold in the final
netlist (5,575 with the units' own).

The same flow with the units flattened in synthesis (88,781 cells) reached
+13.1 ps of setup and +8.3 ps of hold after the finish, and its whole
sign-off run read +16.4 ps and +8.3 ps. Keeping the units costs about 12 ps
of setup on this layout, spent on the input paths into the units.

Clock tree
----------

One tree of LVT buffers takes the sinks of ``clk``. It balances the tiles'
clock pins with their views' insertion delay. On the final layout,
extracted:

==========================  ============  ============
arrival (ps)                SS (latest)   FF (earliest)
==========================  ============  ============
top's registers             448 to 473    241 to 257
tile memories               327 to 345    177 to 186
in-flight memories          442, 453      238, 247
``axi_clk`` registers       534 to 536    277 to 278
==========================  ============  ============

``axi_clk`` arrives 60 to 85 ps after the top's ``clk`` registers at SS,
although its tree was lengthened to meet their mean at the clock tree
stage; routing and repair moved the two apart again. Its crossings meet
with the 70 ps of inter-clock uncertainty. Flat timing with the tiles'
netlists (``flat_timing.rst``) puts all 49,653 registers of ``clk`` within
55.0 ps at SS and 24.6 ps at FF, inside the 120 ps that the budget rows
leave for skew across the hierarchy.

Runs that decided something
---------------------------

**Memory clocks.** The builder puts macros on a tree of their own, so the
fourteen memories' clock pins come off the clock before the tree is built
and join it after. Hung straight on the nearest leaf net, the memories
arrived 412 to 667 ps against a register mean of 480 ps, and hold repair
then added 10,499 buffers. Each memory then got a buffer of its own, fed
from the nearest leaf net or a net above it, whichever brought it nearest
its aim (``CTS_LATE_SINKS``, ``flow/late_sinks.tcl``), and the tile
memories aimed 120 ps ahead of the registers, because at the mean 768 of
their ``wd_in`` pins took strings of hold buffers that also lay on the
stall's path through the tile. Once the extraction counted the vias, that
layout showed the aims missed after routing: the tile memories arrived from
28 ps late to 160 ps early, and the stall's path through tile 11's re-read
multiplexer into its memory missed setup by 55.1 ps at SS (the sign-off
run read -65.3 ps, ``aeq_top_signoff.rst``). Each tile memory now takes its
buffer from the net of its own tile's clock pin (``CTS_PAIRED_SINKS``), so
it leads the tile's registers by about the tile's insertion delay, and all
twelve arrive within 19 ps of each other. The two in-flight memories keep
the aim at the mean. Hold repair at the clock tree stage then added 4,785
buffers on the first layout so built and 4,169 on the final one, against
8,275 before.

**Extraction.** The technology LEF gives the cut layers no resistance, so
the flow's extraction left the vias out while the estimates and the
sign-off counted them. The cut layers now take the platform's values before
each extraction. On the tile's final database, extracted both ways, the
vias move the registers' mean clock arrival at SS from 205.1 to 208.4 ps
and setup from +26.9 to +23.8 ps.

**Port buffers.** Setup repair at placement took out the buffer behind
``symbol_ready``, which the sign-off's electrical check failed. After each
repair the stages now put a buffer behind every input but a clock that
meets any other cell; on this run that was ``symbol_ready`` alone.

**axi_clk.** ``axi_clk`` enters on a pin of its own, and its tree of 95
registers came out at 83 ps against 480 ps for ``clk``. The crossings then
missed setup by 237 ps and hold by 268 ps. The tree is now lengthened at
its root by ``BUFx4`` cells until its registers meet those of ``clk`` on
average (``CTS_FOLLOW``); 16 cells brought it to within 6 ps at the clock
tree stage. Repair and routing moved it again, to 45 ps late at SS and 18
ps at FF, and the crossings meet.

**Reset bound.** The resets' input delay counted from the mean arrival at
the registers, so once the tree stood, ``set_max_delay -ignore_clock_latency
300`` from ``rst_n`` started 485 ps late and missed by 258 ps. The resets'
delays now count from the clock edge itself (``constraints/aeq_top.sdc``),
and the bound meets with 169 ps to spare on the final layout.

**Congestion.** With the tile's layer adjustments, the first global route
left 15 overfull gcells, and 9 after repair, all in the channel between the
first two rows where the trees' trunks pass under tile 5's pins. Taking
nothing off M6 and M7 left 2. Adjustments of 0.3, 0.2, 0.1 and 0.1 on M2 to
M5 left none, checked by global routes alone before the flow was run again.

**Spine gap.** The first detailed route ended with one metal spacing marker
at (191.66, 163.10) um on M4, between a net and the matched-filter memory.
The iterate memory's lowest read pin lies at its corner, level with the top
of the memory below. The two memories now stand 1.08 um apart, and the
router ends at 0.

**Wide rule.** The trees first carried a rule of twice the width and
spacing on M6 and M7. The router wrote 88,762 um of those wires at the
least width as taper, because the platform's width table on M6 and M7 holds
only 32 and 160 nm, so the rule gave the estimates a resistance that the
layout never had. It was dropped; the trees keep their layers.

Budget rows
-----------

On the final layout, extracted, with each arrival counted from the mean
arrival at the top's registers (``flow/top_paths.tcl`` sourced on the
finished database with its SPEF):

::

    stall      215.2 of 250 ps at u_tile_10  within stall register to tile pin
    broadcast  312.4 of 330 ps at u_tile_9   within broadcast register to tile pin
    result     455.2 of 330 ps at u_tile_7   OVER tile result pin to chain register, with setup
    command     56.8 of 200 ps at u_tile_9   within tile pin to memory, with setup

The result row stays over, as at placement (``aeq_top_placement.rst``),
because the chain's registers lie in the band south of the tiles, up to
three rows away. Its paths meet (+26.6 ps at SS in flat timing) because
the tile's results leave from registers at its edge, well inside the
tile's share. The read row is now counted from each memory's own clock and
is reported by flat timing.

Not checked
-----------

The final database holds 5,575 cells named for hold, the units' included.
Followed down their strings to the first other cell (a session of the
router on ``8_finish.odb``, not kept as a script), 2,862 end at scan
inputs, 2,106 at data inputs, 604 at other logic and 3 at a tile's scan
input. Why the scan paths need so many, with chains stitched by location,
was not looked into. Why ``axi_clk`` drifts late after the clock tree
stage was not looked into.
