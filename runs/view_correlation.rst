Timing views against their netlists
===================================

The top sees each tile through the tile's Liberty view, and the hand-off
sees the top through its own. We timed every view against the netlist and
SPEF that it was written from, at SS, TT and FF, to find out how far the
two agree and why flat timing puts the tiles' registers 5 to 35 ps after
the top's at SS (``flat_timing.rst``).

Method
------

``make view-check`` runs ``flow/view_check.tcl`` in the router, one
session for each level, corner and side, and a last session that compares
them (``view-check-tile`` and ``view-check-top`` run one level). The
results go to ``build/view_check`` or the folder named by
``VIEW_CHECK_DIR``. A generated wrapper holds the block once as ``u_block``, with every pin on
a port of the same name. The view side links the block to
``<level>_<corner>.lib``, and the netlist side to ``<level>.v`` with
``<level>_<corner>.spef`` read by ``read_spef -path u_block``. Both sides
read the block's own SDC in the functional mode, so clocks, derates, case
analysis and exceptions are the same. The port budgets are then replaced by
zero delays against virtual copies of the clocks, and the clock uncertainty
is set to zero, so that a figure belongs to the block alone.

The figures are:

=============  ===============================================================
pin            figure
=============  ===============================================================
input          setup and hold requirement at the pin, from the capturing
               edge at the block's clock port
output         clock-to-output arrival, late at setup and early at hold
clock          latency from the clock port to the block's sinks, late and
               early, as ``report_clock_latency -include_internal_latency``
               gives it (on the view side this is the pin's arrival plus
               ``max_clock_tree_path`` or ``min_clock_tree_path`` at the
               pin's slew)
=============  ===============================================================

The tile's pins take the slew and load that the top gives them. A first
session times the top's final layout (``build/aeq_top/8_finish.odb`` with
``8_finish.spef``, the corner's libraries and tile view, the top's SDC) and
writes, for each tile pin, the largest late slew or the largest load
outside the tile over the twelve instances. At SS these are 55.8 ps at
``clk``, 89.3 ps at ``stall``, 53 to 157 ps at the broadcast, 10 ps at the
read data, and 6 to 12 fF on the outputs. The top's pins take the driver
and load of its SDC (``BUFx4_ASAP7_75t_R`` and 10 fF).

For each class the worst pin is reported as view minus netlist. A class is
within when that difference is at most 5 ps or 2% of the netlist's figure,
whichever is larger. A figure that only one side has counts as over, and
a side where neither has one (a false hold path) is untimed. The row
``clk to mem_*`` compares the view's clock tree delay with the clock
arrival at the registers behind the memory command outputs. The target
fails if a view, netlist or SPEF is missing, if a class finds no pins, if
a pin falls in no class, or if a figure cannot be read. Rows over only
report.

Results
-------

Run on 2026-12-24 as ``make view-check THREADS=4
VIEW_CHECK_DIR=build/views_wt`` in 36 s, on the views then in the build
folder (the
tile's of 06:19 and the top's of 07:30, both written from ``8_finish``)
and the top's final layout of 07:30. Times are in ps.

Tile:

================  ======  ============================  ============================  =======
class             corner  setup: view, netlist, diff    hold: view, netlist, diff     verdict
================  ======  ============================  ============================  =======
``clk``           SS      204.80, 214.64, -9.8          180.44, 171.14, +9.3          over
``clk``           TT      148.78, 155.83, -7.1          130.60, 123.77, +6.8          over
``clk``           FF      117.12, 122.56, -5.4          102.22, 96.80, +5.4           over
``clk to mem_*``  SS      204.80, 209.03, -4.2          180.44, 173.53, +6.9          over
``clk to mem_*``  TT      148.78, 152.83, -4.1          130.60, 127.07, +3.5          within
``clk to mem_*``  FF      117.12, 120.99, -3.9          102.22, 100.78, +1.4          within
``stall``         SS      87.40, 87.48, -0.1            -17.01, -17.27, +0.3          within
``stall``         TT      59.06, 59.15, -0.1            -9.81, -10.08, +0.3           within
``stall``         FF      42.66, 42.76, -0.1            -7.43, -7.71, +0.3            within
``bcast_user``    SS      321.95, 496.17, -174.2        untimed                       over
``bcast_user``    TT      200.18, 326.43, -126.2        untimed                       over
``bcast_user``    FF      164.66, 263.72, -99.1         untimed                       over
``bcast_*``       SS      -53.71, -53.48, -0.2          124.83, 124.46, +0.4          within
``bcast_*``       TT      -46.99, -46.75, -0.2          87.74, 87.37, +0.4            within
``bcast_*``       FF      -38.27, -38.01, -0.3          70.14, 69.75, +0.4            within
``rst_n``         SS      79.89, 80.02, -0.1            117.87, 117.57, +0.3          within
``rst_n``         TT      40.29, 40.42, -0.1            90.71, 90.43, +0.3            within
``rst_n``         FF      24.44, 24.61, -0.2            74.90, 74.60, +0.3            within
``result_*``      SS      325.63, 324.52, +1.1          311.61, 311.01, +0.6          within
``result_*``      TT      255.86, 254.86, +1.0          198.83, 198.17, +0.7          within
``result_*``      FF      196.91, 195.97, +0.9          154.12, 153.47, +0.7          within
``mem_*``         SS      402.22, 400.61, +1.6          307.25, 306.23, +1.0          within
``mem_*``         TT      285.54, 284.12, +1.4          221.88, 220.87, +1.0          within
``mem_*``         FF      219.32, 217.90, +1.4          172.65, 171.59, +1.1          within
``scan_*``        SS      326.60, 325.43, +1.2          279.53, 278.91, +0.6          within
``scan_*``        TT      232.98, 232.06, +0.9          200.26, 199.70, +0.6          within
``scan_*``        FF      179.67, 178.68, +1.0          154.93, 154.30, +0.6          within
================  ======  ============================  ============================  =======

Top:

================  ======  ============================  ============================  =======
class             corner  setup: view, netlist, diff    hold: view, netlist, diff     verdict
================  ======  ============================  ============================  =======
``clk``           SS      479.40, 492.16, -12.8         302.53, 287.12, +15.4         over
``clk``           TT      356.34, 365.86, -9.5          228.15, 216.35, +11.8         over
``clk``           FF      286.62, 294.26, -7.6          185.83, 176.08, +9.8          over
``axi_clk``       SS      510.69, 536.00, -25.3         498.37, 473.42, +24.9         over
``axi_clk``       TT      376.87, 395.53, -18.7         368.76, 350.27, +18.5         over
``axi_clk``       FF      297.31, 311.99, -14.7         291.51, 276.86, +14.6         over
``reduce_*``      SS      680.59, 678.75, +1.8          550.05, 549.09, +1.0          within
``reduce_*``      TT      492.13, 490.48, +1.6          402.74, 401.99, +0.8          within
``reduce_*``      FF      425.01, 423.50, +1.5          191.61, 190.91, +0.7          within
``return_*``      SS      761.20, 759.33, +1.9          547.97, 547.02, +1.0          within
``return_*``      TT      499.97, 498.26, +1.7          401.83, 401.08, +0.8          within
``return_*``      FF      365.50, 364.02, +1.5          324.77, 324.05, +0.7          within
``sample_*``      SS      734.87, 733.15, +1.7          293.44, 292.78, +0.7          within
``sample_*``      TT      540.51, 538.99, +1.5          249.24, 248.57, +0.7          within
``sample_*``      FF      432.33, 430.97, +1.4          211.55, 210.85, +0.7          within
``estimate_*``    SS      -203.44, -205.57, +2.1        350.44, 344.90, +5.5          within
``estimate_*``    TT      -173.33, -175.47, +2.1        266.56, 262.47, +4.1          within
``estimate_*``    FF      -152.96, -154.82, +1.9        219.40, 215.81, +3.6          within
``symbol_*``      SS      619.91, 618.06, +1.9          555.99, 555.11, +0.9          within
``symbol_*``      TT      448.21, 446.44, +1.8          385.55, 384.89, +0.7          within
``symbol_*``      FF      366.63, 365.18, +1.4          311.00, 310.23, +0.8          within
``s_axi_*``       SS      873.03, 871.61, +1.4          410.67, 409.79, +0.9          within
``s_axi_*``       TT      499.07, 498.22, +0.8          313.20, 312.54, +0.7          within
``s_axi_*``       FF      386.69, 385.88, +0.8          255.29, 254.75, +0.5          within
``resets``        SS      -464.99, 6.97, -472.0         untimed                       over
``resets``        TT      -343.34, 5.97, -349.3         untimed                       over
``resets``        FF      -271.45, 4.67, -276.1         untimed                       over
``scan_*``        SS      -22.25, -25.05, +2.8          284.09, 286.08, -2.0          within
``scan_*``        TT      -27.18, -29.96, +2.8          125.84, 127.99, -2.1          within
``scan_*``        FF      -29.92, -32.65, +2.7          107.93, 110.06, -2.1          within
================  ======  ============================  ============================  =======

Every data class of both levels agrees within 2.8 ps, but for the top's
``estimate_valid`` hold at SS (+5.5 ps, 1.6%). The data arcs carry the
block's 5% derates, and the top's timer does not derate them a second time.

The clock tree delay
--------------------

The view's clock arcs are the latency of the earliest and the latest
register without derates. At SS and the pin's slew of 55.8 ps, the tile's
view gives 180.44 and 204.80 ps, and its netlist without derates gives
180.15 and 204.42 ps. The timer adds these arcs to the pin's arrival as
they stand, while the netlist's registers get the SDC's 5% derates (171.14
and 214.64 ps). That is every clock row above, 4.4 to 5.6% at each corner
and level. The view writer takes no option for it, and the tables are read
at the pin's actual slew on the rising edge, as they should be. The
extraction is no cause either: the netlist side with
``build/aeq_tile/8_finish.spef`` in place of ``aeq_tile_SS.spef`` gave every
figure to within 0.01 ps.

Why the tiles come late
-----------------------

The tile's view is not where the 5 to 35 ps come from. A scratch design
with two tile instances and 600 flip-flops was given a tree three times,
with the SS view as written, with ``min_clock_tree_path`` 50 ps higher and
with ``max_clock_tree_path`` 50 ps higher:

===================  ============================  =========================
view                 tile clock pins (ps)          register mean (ps)
===================  ============================  =========================
as written           82.2, 93.1                    284.2
min + 50 ps          82.2, 93.1                    284.2
max + 50 ps          94.4, 97.8                    347.3
===================  ============================  =========================

So the tree builder balances the latest tile register
(``max_clock_tree_path`` at the pin's slew, without derates) against the
registers, and a run with the derates set balanced the same way. The
top's ``5_cts.log`` has no message on the tiles' insertion delay, and the
builder's help says only that ``-no_insertion_delay`` would ignore it. We then
ran a copy of the top's tree stage (``flow/cts.tcl`` on
``build/aeq_top/4_place.odb``, with probes and without saving) and took,
after each step, the tile pin's arrival plus the view's latest register,
less the mean of the top's registers, all without derates:

==========================  ===================  =======================
step                        tile lateness (ps)   slew at tile pins (ps)
==========================  ===================  =======================
tree built                  +3.5                 13 to 45
late sinks                  +3.3                 13 to 45
paired sinks                +20.2                35 to 65
repairs, end of the stage   +20.7                35 to 65
final layout, extracted     +30.5                29 to 56
==========================  ===================  =======================

The tree itself places the tiles where their view asks. The tile
memories' paired sinks then hang one ``BUFx6f_ASAP7_75t_L`` on the net of
each tile's clock pin, after the tree is balanced. That load makes the
tile pins 10.8 ps later, and their slower edges raise the tile's own
insertion by about 6 ps (the view's 196.3 ps at 13 ps of slew against
202.7 ps at 41 ps). Routing adds about 10 ps more. The tile's register
mean lies 5.3 ps before its latest register without derates, which takes
part of it back, so the tiles' registers should come 1.05 x (30.5 - 5.3)
= 26.5 ps after the top's mean with derates. The flat timing of 06:36
(``build/flat_timing/flat_SS.txt``, whose top registers read 447.7, 462.3
and 473.2 ps at least, on average and at most, as the final layout of
07:30 does) puts the tile means 15.3 to 34.8 ps after the top's mean,
26.4 ps on average.

Nothing was changed in ``flow/abstract.tcl`` or the views' constraints,
because neither holds a cause. The lateness belongs to the top's tree
stage, where the paired sinks would have to load the tile clock nets
before the tree is balanced, or the tile pins be balanced again after
them.

What stays over
---------------

* ``clk``, ``axi_clk`` and ``clk to mem_*`` at SS hold, for the derates
  above. The data checks are not affected, but the top's timer puts a
  tile's registers about 10 ps earlier at SS than flat timing does.
* ``bcast_user`` at the tile and ``resets`` at the top. Their SDC bounds
  them with ``set_max_delay -ignore_clock_latency`` and no hold check, and
  the view keeps only a plain clocked setup arc. Timed without those
  exceptions on both sides, the setup figures agree within 0.2 ps at
  ``bcast_user`` and 0.9 ps at the resets. Under the exception the view
  gives the clock latency back (174 ps at ``bcast_user``, 472 ps at
  ``axi_rst_n``, SS). The ``bcast_user`` pins are tied at the top, but an
  integrator who bounds the top's resets in the same way must not rely on
  its view there.

Failure check
-------------

A scratch view folder without ``aeq_tile_FF.spef`` (``make view-check-tile
VIEW_CHECK_TILE_VIEWS=build/views_wt/bad_views
VIEW_CHECK_DIR=build/views_wt/bad_check``) passed SS and TT and stopped
with::

    Error: view_check.tcl, 373 view check: no input file build/views_wt/bad_views/aeq_tile_FF.spef
    make: *** [Makefile:396: build/views_wt/bad_check/aeq_tile_view_FF.txt] Error 1

A copy of ``aeq_tile_SS.lib`` whose ``max_clock_tree_path`` arc was renamed
stopped the SS view session with ``view check: no max_clock_tree_path arc
at clk in the view``.

Not checked
-----------

Only the functional mode was timed, with the rising edge of each clock.
The wrapper's nets carry no wire, so a tile pin sees the top's wire as a
lumped load and its driver's slew. On the netlist side the SPEF's port
nodes do not join the wrapper's nets, which the router warns of (285 nets
at the tile, 933 at the top), and the ports then see the nets' capacitance
without their resistance. The top's netlist sees its tiles through the
tile views, so the top's rows do not take in the tiles' own netlists.
