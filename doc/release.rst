Aletheia-EQ 1.1 release notes
=============================

Release 1.1 is the second hand-off of the Aletheia-EQ node as a hard macro
on ASAP7 at 678 ps (1.475 GHz), after release 1.0. One macro is one node of a daisy chain of
up to eight, with 16 antennas a node, 12 users and three Neumann orders
(``doc/spec.rst``).

Release 1.1 is the layout that commit ``98c2cd8`` builds. ``make signoff``
from a fresh clone of that commit, with an empty build folder and an empty
``HOME``, gave ``SIGNOFF PASS aeq_tile`` and ``SIGNOFF PASS aeq_top`` and
passed every own check (``runs/release.rst``, fourth run). The sign-off
command's ``--release`` runs gave ``SIGNOFF PASS aeq_tile`` (27 checks) and
``SIGNOFF PASS aeq_top`` (30 checks). The figures below are those of that
run unless a row names another.

Changes since 1.0
-----------------

Release 1.0 is the layout of commit ``17dd464`` (``runs/release.rst``,
third run). In it ``u_tile_1``'s registers lay +26.5 ps from the top's
mean at SS in flat timing, against the aim of about 10 ps, because the
tile's clock buffer hung behind a leaf buffer of the top's tree that
drove nothing else. The ECO stage now lets a late tile shed such a buffer
(``runs/closure.rst``, Fourth round), and the tiles' means lie -3.4 to
+5.9 ps from the top's at SS. The RTL, the tile and the top's layout up to
routing are the same as in 1.0; the top's clock feed of ``u_tile_1`` and
the finish stage's repair after it differ. The pins and the views'
interface are unchanged, and the constraints but for a comment; the views'
clock arcs moved by up to 6.5 ps (``doc/integration.rst``).

Contents
--------

==========================  ==========================================================
item                        contents
==========================  ==========================================================
hard macro ``aeq_top``      twelve ``aeq_tile`` instances in three rows, one per user,
                            and fourteen SRAMs (twelve ``fakeram_256x64``, one beside
                            each tile, and two ``fakeram_256x128`` in the spine), with
                            the sequencer, chain interface, iterate update and
                            AXI4-Lite register file in a band along the south edge
views, for each level       from ``make handoff``: the GDS (``build/LEVEL/8_finish.gds``),
                            the synthesized netlist (``build/LEVEL/1_synth.v``), and in
                            ``build/LEVEL/abstract/`` the abstract LEF, the final
                            netlist with scan, Liberty at SS, TT and FF, SPEF at each corner and
                            the scan description (``LEVEL_scan.txt``, ``doc/scan.rst``),
                            with the constraints ``constraints/LEVEL.sdc``
sources                     RTL, testbench, memory and clock-gate models, reference
                            model, tests, constraints, flow scripts, sign-off
                            configurations (see the README for the folders)
documents                   specification (``doc/spec.rst``), interface
                            (``doc/interface.rst``), unit boundaries
                            (``doc/units.rst``), integration notes
                            (``doc/integration.rst``), scan (``doc/scan.rst``), design
                            review (``doc/design_review.rst``), and the run records in
                            ``runs/``
==========================  ==========================================================

Figures
-------

Timing is at SS, 0.63 V, 100 C with 5% OCV for setup and at FF for hold,
power at TT on the workload run. "Tile sign-off" and "top sign-off" are
the whole sign-off runs of the release run, which recorded their main
figures in ``runs/signoff.csv``; "flat" is its flat-timing step
(``runs/flat_timing.rst``). Figures that rest on the memories'
typical-only models or on a block's timing view are marked as estimates.

===============================  ==================================================  ==========================
figure                           value                                               run
===============================  ==================================================  ==========================
verdicts                         ``SIGNOFF PASS aeq_tile`` (26 checks),              tile sign-off,
                                 ``SIGNOFF PASS aeq_top`` (29 checks)                top sign-off
setup, tile                      +28.4 ps                                            tile sign-off
hold, tile                       +7.7 ps                                             tile sign-off
setup, top                       +5.5 ps (estimate)                                  top sign-off
hold, top                        +7.3 ps at FF (estimate)                            top sign-off
setup and hold, flat             +4.1 ps at SS, +0.1 ps at FF, in ``func`` and       flat
                                 ``shift``; no endpoint misses
skew across the hierarchy        44.5 ps at SS, 26.5 ps at FF (120 ps allowed)       flat
tiles against the top            -3.4 to +5.9 ps at SS, -13.1 to +1.3 ps at FF       flat
``axi_clk`` against ``clk``      +15.6 ps at SS, -18.3 ps at FF                      flat, ``make targets``
stall and broadcast at the tile  196.5 of 250 ps and 261.7 of 330 ps at SS           flat
pins
result row, top part             393.2 of 400 ps                                     finish stage of the
                                                                                     release run
throughput                       32 cycles a subcarrier (at most 32), workload as    tile and top sign-off
                                 the middle node of eight
synthesized cells                9,933 a tile, 90,700 at the top                     tile and top sign-off
outline                          tile 46.44 x 57.24 um, macro 366.768 x 265.68 um    tile and top sign-off
                                 (97,442.9 um2, 1.38 : 1)
cell area                        1,842.3 um2 a tile, 18,672.4 um2 at the top         tile and top sign-off
power                            9.58 mW a tile, 311.4 mW for the macro with         tile and top sign-off
                                 its tiles (estimate)
static IR drop                   VDD 1.62%, VSS 1.49% of the 3%                      tile and top sign-off
                                 (estimate, shared out in ``doc/integration.rst``)
SLVT share                       11.0% tile, 13.1% top, 12.0% block (at most 32%)    ``make targets``
coverage                         lines 100% and branches 96.7%                       tile and top sign-off
                                 in the tile, 99.7% and 99.4% at
                                 the top
mutants caught                   100% in the tile, 96.7% at the top                  tile and top sign-off
                                 (control mutants 85.0%)
router violations                0 at both levels                                    tile and top sign-off
===============================  ==================================================  ==========================

The final netlists of both levels are proved equal to their RTL
(``make equiv-tile equiv-top``, release run). All 30 scan chains shift
correctly in simulation, at the top on its placed netlist with its tiles
(``make scan-sim-tile scan-sim-top``, release run). No control output is
unknown after reset in the four-state simulation of the RTL (``make
xcheck``, release run). The views of both levels correlate with their
netlists within 5 ps or 2% for every clocked data pin class at SS, TT and
FF; the clock arcs, the tile's ``bcast_user`` and the top's resets stay
over, for the reasons in ``runs/view_correlation.rst`` (``make
view-check``, release run).

Known limitations and open items
--------------------------------

* Flat timing meets hold at FF by 0.1 ps, on ``symbol_ready`` into the
  symbol buffer counted from a tile register, and the finish stage ended
  its three rounds at +1.5 ps of hold at FF, under its aim of 2 ps; the
  top's sign-off reads +7.3 ps there. A layout change may need the port
  margins or another round.
* By the top's own timer ``axi_clk`` ends +20.0 ps from ``clk`` at SS and
  -14.2 ps at FF after the ECO stage; flat timing puts it within 20 ps at
  both corners.
* The finish stage times the port paths with margins (7 ps on input setup
  and output hold, 30 ps on output setup), set from two layouts, because
  sign-off, flat timing and the flow count the ports from registers whose
  clocks differ (``runs/closure.rst``, Third round).
* The views' clock-tree arcs carry no derate. A timer that reads them
  places the registers behind a clock pin about 5% of their latency
  earlier than flat timing does (``runs/view_correlation.rst``). At the
  reset pins the top's view gives the clock latency back under the
  constraints' bound.
* Scan capture is not simulated; scan shift is.
* In Verilator the bench's random stimulus depends on the order in which
  processes run, and in the simulator named in ``tools/`` the stand-ins
  ignore ``+seed``, so the stimulus of the ``stalls`` run differs between
  the two.
* The constraints set no limit on clock-pin slew. The sign-off's clock
  check limits it at TT (27.0 of 60 ps at the top, top sign-off).
* The outline is 1.38 : 1 against the 4:3 rectangle of the specification
  (``doc/spec.rst``, Floorplan).

Limits of the kit and of the checks:

* The memories are the platform's models. Their Liberty is typical only
  (0.7 V, 25 C) and is used at every corner with a 10% derate, they have no
  layout (their cells are empty in the GDS), and their power is their
  Liberty's with 4 mW added, about 8.1 mW each. ``doc/integration.rst``
  (Memories) says what a chip must merge and time again.
* DRC of the top ran on 200 of the die's 999 windows, and 88,156 markers in
  13 rules that stock blocks also break were not judged. ASAP7 has no LVS
  deck, so LVS traced the metal and vias to the cells' pins and extracted
  no device, and at the top it did not look inside the tiles (top
  sign-off).
* The sign-off's RTL check compared 552 of 75,662 points, in the update's
  multipliers, by 64 random runs of 20,000 cycles rather than by proof (top
  sign-off). The project's own proof covers those points
  (``runs/equivalence.rst``).

Rebuilding
----------

The release is rebuilt from a clean checkout with

::

    make signoff THREADS=4

It builds both levels to GDS through the ECO stage and their views, runs
each level's whole sign-off run one at a time, then the project's own
checks (the flow's gate, flat timing, targets, view correlation, scan
shift, the reset check, floorplan checks, equivalence and the unit
benches), and writes each verdict with its time to
``build/signoff/summary.txt``. ``SIGNOFF_RECORD=1`` records the sign-off
figures in ``runs/signoff.csv``. It needs the ASAP7 platform of the
installed flow scripts (``$FLOW_HOME``), the tools and versions of
``tools/README.rst``, Verilator, Python 3 with numpy and pytest, and the
installed ``signoff`` command. ``build/`` is best a link to a folder
outside the checkout.

The release run took 1 h 37 min 13 s on 8 threads with 8 sign-off jobs
while the tile's ``--release`` run shared the machine for part of it
(``runs/release.rst``, fourth run); its steps' times are in its summary
there. Release 1.0's run took 1 h 15 min 17 s alone.
