Top from placement to GDS
=========================

The top was taken on from the placed run of ``aeq_top_placement.rst``
through the clock tree, routing, the ECO stage and the finish with ``make
top-finish`` on 8 threads, and its picture was drawn with ``make
top-picture`` (``doc/aeq_top.png``). Setup is at SS and hold at FF, both in
one session with the two corners loaded. From the global route on, wires
are those of the global routes, and from detailed routing on, extracted.
The tile's views are those of its final layout, rebuilt from the same
scripts on 4 threads.

Stages
------

==============  ==========  ========  ==========  ========  ===  =====  ======
stage           setup (ps)  TNS (ps)  hold (ps)   overflow  DRC  wall   peak
==============  ==========  ========  ==========  ========  ===  =====  ======
placement       +2.0        0         +18.3 [1]_                 44 s   1.6 GB
clock tree      +1.1        0         +5.5                       88 s   2.7 GB
global route    +5.3        0         +8.3        0              26 s   2.5 GB
detailed route  +4.2        0         +8.0                  0    280 s  4.0 GB
ECO             +4.2        0         +8.0                  0    8 s    2.3 GB
finish          +4.1        0         +8.0                       24 s   1.9 GB
==============  ==========  ========  ==========  ========  ===  =====  ======

.. [1] At SS with ideal clocks, as the placement report gives it.

The whole flow, synthesis (20 s) included, takes about 8.5 minutes. The
final layout has 126,558 cells and 4,859 taps, 19,463 um2 of cell area
(20.3% of the core, 65% with the macros), 144,770 fill cells and 1.01 m
of signal wire, most of it on M3 and M4. Detailed routing started from
75,783 violations and reached none in its second pass. The ECO stage found
nothing under its margins of 0 ps.

Clock tree
----------

One tree of 1,037 LVT buffers takes the 23,917 sinks of ``clk``. Its
latency runs from 255 ps at the tiles' clock pins to 468 ps at the top's
registers, because the builder balances the tiles' own insertion delay of
about 200 ps from their views. On the final layout, extracted:

==========================  ============  ============
arrival (ps)                SS            FF
==========================  ============  ============
top's registers             414 to 481    249 to 279
tiles' clock pins           216 to 285    138 to 164
tile memories               276 to 364    181 to 208
in-flight memories          418, 430      255, 255
``axi_clk`` registers       481           280
==========================  ============  ============

With the views' insertion delay (166 to 222 ps at SS, 91 to 121 at FF),
the tiles' registers lie within 81 ps of the top's at SS and 49 ps at FF,
inside the 120 ps that the budget rows leave for skew across the
hierarchy.

Runs that decided something
---------------------------

**Memory clocks.** The builder puts macros on a tree of its own, so the
fourteen memories' clock pins come off the clock before the tree is built
(``CTS_LATE_SINKS``) and join it after (``flow/late_sinks.tcl``). Hung
straight on the nearest leaf net, the memories arrived 412 to 667 ps
against a register mean of 480 ps, up to 100 um from their buffers, and
hold repair then added 10,499 buffers. Each memory now gets a buffer of its
own, fed from the nearest leaf net or a net above it, whichever brings it
nearest its aim. Trying the levels for all memories at once left the tile
memories 45 to 135 ps off, since several of them shared a net; trying them
one at a time brings all fourteen within 19 ps of their aim. The tile
memories aim 120 ps ahead of the registers. At the mean, 768 of their
``wd_in`` pins and 96 of their ``addr_in`` pins took strings of up to seven
hold buffers (300 ps at SS), which also lay on the stall's path through the
tile and left it -75.8 ps. With the lead none of them needs one.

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
arrival at the top's registers (the read from the memory's own clock pin):

::

    stall      224.2 of 250 ps at u_tile_10  within stall register to tile pin
    broadcast  316.7 of 330 ps at u_tile_9   within broadcast register to tile pin
    result     500.6 of 330 ps at u_tile_7   OVER tile result pin to chain register, with setup
    read       240.3 of 320 ps at u_tile_8   within memory clock to tile pin
    command    109.6 of 300 ps at u_tile_2   within tile pin to memory, with setup

The result row stays over, as at placement (``aeq_top_placement.rst``).
Its paths meet only because the tile's results leave early.

Not checked
-----------

No run of ``signoff`` was made on the top, so its timing at TT, the shift
mode, the electrical limits, power, drop and the deck are not judged. The
shift mode's paths were repaired for hold in the flow, where ``scan_en`` is
left free, but their setup at 5 ns was not reported. Hold repair added
8,275 buffers: 3,334 end at scan inputs, 801 at data inputs, and 3,672
drive another hold buffer. That is more than the logic should need, and
where the scan inputs' share comes from (the chains cross the array's
clock branches, for one) was not looked into further.
