Top from placement to GDS
=========================

The top was taken from synthesis through placement, the clock tree,
routing, the ECO stage and the finish with ``make top-finish`` on 4
threads, on the tile's final views. Setup is at SS and hold at FF, both in
one session with the two corners loaded. From the global route on, wires
are those of the global routes, and from detailed routing on, extracted
with the platform's rules and via resistances.

Stages
------

==============  ==========  ========  ==========  ========  ===  =====  ======
stage           setup (ps)  TNS (ps)  hold (ps)   overflow  DRC  wall   peak
==============  ==========  ========  ==========  ========  ===  =====  ======
placement       +2.0        0         +18.3 [1]_                 44 s   1.6 GB
clock tree      -22.0       -22.0     +5.5                       118 s  2.5 GB
global route    +11.9       0         +8.3        0              43 s   2.4 GB
detailed route  +13.3       0         +8.3                  0    375 s  3.9 GB
ECO             +13.3       0         +8.3                  0    13 s   2.1 GB
finish          +13.1       0         +8.3                       28 s   1.8 GB
==============  ==========  ========  ==========  ========  ===  =====  ======

.. [1] At SS with ideal clocks, as the placement report gives it.

The whole flow, synthesis included, took 10.7 minutes. Synthesis gave 88,781
cells. The final layout has 129,373 cells with 5,531 taps, 149,221 fill
cells and 1.01 m of signal wire, most of it on M3 and M4. Detailed routing
started from 60,586 violations and reached none in its first pass. The
ECO stage found nothing under its margins of 0 ps. The clock tree's one
miss (-22.0 ps from ``estimate_valid`` to the sequencer's
``estimate_ready`` register) was mended by the repair on the global
routes.

Clock tree
----------

One tree of LVT buffers takes the sinks of ``clk``. Its latency runs from
about 255 ps at the tiles' clock pins to 468 ps at the top's registers,
because the builder balances the tiles' own insertion delay from their
views. On the final layout, extracted:

==========================  ============  ============
arrival (ps)                SS (latest)   FF (earliest)
==========================  ============  ============
top's registers             413 to 445    216 to 231
tile memories               271 to 290    147 to 155
in-flight memories          392, 404      209, 214
``axi_clk`` registers       481 to 483    248 to 250
==========================  ============  ============

Flat timing with the tiles' netlists (``flat_timing.rst``) puts all 49,645
registers of ``clk`` within 33.2 ps at SS and 20.9 ps at FF, inside the
120 ps that the budget rows leave for skew across the hierarchy.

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
the aim at the mean. Hold repair at the clock tree stage added 4,785
buffers, against 8,275 before.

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

    stall      203.6 of 250 ps at u_tile_10  within stall register to tile pin
    broadcast  305.6 of 330 ps at u_tile_9   within broadcast register to tile pin
    result     426.8 of 330 ps at u_tile_10  OVER tile result pin to chain register, with setup
    command     56.7 of 200 ps at u_tile_9   within tile pin to memory, with setup

The result row stays over, as at placement (``aeq_top_placement.rst``),
because the chain's registers lie in the band south of the tiles, up to
three rows away. Its paths meet (+61.8 ps at SS in flat timing) because
the tile's results leave from registers at its edge, well inside the
tile's share. The read row is now counted from each memory's own clock and
is reported by flat timing.

Not checked
-----------

Hold repair still adds about 7,000 buffers in all (7,041 cells named for
hold in the final netlist). Where the scan inputs' share of them comes
from was not looked into.
