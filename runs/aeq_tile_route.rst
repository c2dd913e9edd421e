Tile from placement to GDS
==========================

The tile was taken on from the placed run with the new port budgets
(``aeq_tile_budgets.rst``) through the clock tree, routing, an ECO stage,
fill and the GDS, with ``make tile-finish``, and its views were written
from the final layout with ``make tile-abstract``. Setup is at SS and hold
at FF, both from one session with the two corners loaded. From the global
route on, wires are those of the global routes, and from detailed routing
on, extracted.

Stages
------

==============  ============  ========  ==========  ========  ===  ======  ======
stage           setup (ps)    TNS (ps)  hold (ps)   overflow  DRC  wall    peak
==============  ============  ========  ==========  ========  ===  ======  ======
placement       +17.8         0         +3.6 [1]_                  5 s     403 MB
clock tree      +18.8         0         +5.4                       5.7 s   730 MB
global route    +11.1         0         +4.6        0              1.6 s   558 MB
detailed route  +22.0         0         +5.1                  0    3.6 s   669 MB
ECO             +22.0         0         +5.1                  0    2.0 s   620 MB
finish          +21.9         0         +5.1                       5.0 s   584 MB
==============  ============  ========  ==========  ========  ===  ======  ======

.. [1] At SS with ideal clocks, as the placement report gives it.

Every stage ran on 4 threads. The whole flow, synthesis included, takes
under a minute, so settings can be judged on complete runs.

The tree has 153 LVT buffers, a latency of 201 to 209 ps and 7.7 ps of
skew between registers (44.6 ps by the timer, with derates). Clock gates are
reached about 120 ps before the registers behind them, which costs the
enable paths nothing that matters here. Hold repair added 835 buffers,
and 507 of them end at scan inputs. Cell area went from 1,784 um2 (70.0%)
at placement to 1,883 um2 (73.9%) after the tree, and routing added no
cells. Detailed routing needed six passes to reach 0 violations, on
51,610 um of wire and 104,467 vias. The ECO stage found nothing under its
margins of 0 ps and only counted the violations again. Fill took 9,274
cells.

Worst paths on the final layout, extracted, at SS:

=======================================  ==========
path                                     slack (ps)
=======================================  ==========
register to register (lane product)      +21.9
stall through the multiplexer to mem_*   +31.5
stall to the pipe clock gate enable      +125.5
input to register (``ctrl_q``)           +52.2
register to output (results)             +157.6
=======================================  ==========

Runs that decided something
---------------------------

**Port buffers.** The first pass reached the GDS with the same timing, but
``signoff run signoff/aeq_tile.toml --only slack,electrical`` failed
``electrical/port_buffers``. 73 ports met logic directly: ``bcast_user``
and most of the memory command pins, which the multiplexer cells drove. The
placement now runs ``buffer_ports`` before repair (``BUFFER_PORTS`` in the
tile's settings). Slack stayed within 1 ps, and the check passed.

**M1.** The first routed GDS failed the deck on two markers of
``V0.M1.AUX.3`` at (14.77, 9.59) and (38.49, 12.82) um. Both lie under M1
wires of the router's own, between two ``VIA12`` on nets ``_09323_`` and
``_04851_``, over the V0 cuts of the cells below. Detailed routing now
starts at M2 and uses M1 only to reach pins. M1 then carries no wire,
slack moved from +23.6 to +21.9 ps, and the router still ends at 0.

**ECO.** To see the repair path of the ECO stage work, we ran it once by
hand on the routed database with margins of 40 ps for setup and 10 ps for
hold. It added 306 hold buffers and resized 131 cells, rerouted the touched
nets in 9 s with 0 violations, and ended at +33.1 ps setup and +10.3 ps
hold. The committed margins are 0, so the stage normally does nothing.

Checks that were run
--------------------

On the final layout, in parts and never as a whole run,
``signoff run signoff/aeq_tile.toml`` passed:

* ``--only slack,electrical``: all 30 slack items (setup +30.0 ps, hold
  +4.4 ps over both modes and three corners) and 13 of 13 electrical items;
* ``--only drc,lvs,routing``: the deck left only markers of rules that
  stock blocks break too (10,725 in 9 rules);
* ``--only clocks,placement,grid,sdc,constrained,exceptions``.

The final netlist (``8_finish.v``) was proved equal to the RTL with
``make equiv-tile``, with scan_en held low, and ``make scan-sim-tile``
shifted a pattern through both chains of it.

Not checked
-----------

No whole sign-off run was made, so function, power and drop are not judged
by it yet, and the views have not yet been read by the top.
