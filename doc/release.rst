Aletheia-EQ 1.0 release notes
=============================

Release 1.0 is the first hand-off of the Aletheia-EQ node as a hard macro
on ASAP7 at 678 ps (1.475 GHz). One macro is one node of a daisy chain of
up to eight, with 16 antennas a node, 12 users and three Neumann orders
(``doc/spec.rst``).

These notes are a draft: 1.0 has not been released. The first release run
(``make signoff`` from a fresh clone of commit ``0472d8b``,
``runs/release.rst``) gave ``SIGNOFF PASS aeq_tile`` but ``SIGNOFF FAIL
aeq_top``, on setup (-39.6 ps at SS) and on the slew at two clock-buffer
inputs. The figures below are those of the layout of commit ``efa3aa8``,
the last that passed both levels' whole sign-off runs, and each names its
run; ``runs/release.rst`` gives the release run's own.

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
                            and in ``build/LEVEL/abstract/`` the abstract LEF, the
                            netlist, Liberty at SS, TT and FF, and SPEF at each corner,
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
power at TT on the workload run. "Top sign-off" is the top's sixth whole
sign-off run (``runs/aeq_top_signoff.rst``) and "tile sign-off" the tile's
whole run on its final GDS of the same layout. Both recorded their main
figures in ``runs/signoff.csv``. Figures that rest on the memories'
typical-only models or on the tile's timing view are marked as estimates.

===============================  ==================================================  ==========================
figure                           value                                               run
===============================  ==================================================  ==========================
verdicts                         ``SIGNOFF PASS aeq_tile`` (26 checks),              tile sign-off,
                                 ``SIGNOFF PASS aeq_top`` (29 checks)                top sign-off
setup, tile                      +30.4 ps                                            tile sign-off
hold, tile                       +3.3 ps                                             tile sign-off
setup, top                       +6.4 ps, ``reduce_in_valid`` into the chain         top sign-off
                                 (estimate)
hold, top                        +8.3 ps (estimate)                                  top sign-off
setup and hold, flat             -10.7 ps at SS (31 endpoints behind input ports     flat timing
                                 of the chain and the update), +5.0 ps hold at FF    (``runs/flat_timing.rst``)
skew across the hierarchy        55.0 ps at SS, 24.6 ps at FF (120 ps allowed)       flat timing
stall and broadcast at the tile  190.9 of 250 ps and 289.0 of 330 ps at SS           flat timing
pins
result row                       455.2 ps against the former 330 ps split            ``runs/aeq_top_route.rst``
throughput                       32 cycles a subcarrier (at most 32), workload as    tile and top sign-off
                                 the middle node of eight
synthesized cells                9,970 a tile, 90,162 at the top                     tile and top sign-off
outline                          tile 46.44 x 57.24 um, macro 366.768 x 265.68 um    tile and top sign-off
                                 (97,442.9 um2, 1.38 : 1)
cell area                        1,861.3 um2 a tile, 18,910.2 um2 at the top         tile and top sign-off
power                            9.55 mW a tile, 309.9 mW for the macro with its     tile and top sign-off
                                 tiles (estimate)
static IR drop                   VDD 1.69%, VSS 1.48% of the 3% (estimate, shared    tile and top sign-off
                                 out in ``doc/integration.rst``)
SLVT share                       8.5% tile, 11.9% top, 10.1% block (at most 32%)     ``make targets``
coverage                         lines 100% and branches 96.7% in the tile, 99.7%    tile and top sign-off
                                 and 99.4% at the top
mutants caught                   100% in the tile, 96.7% at the top (control         tile and top sign-off
                                 mutants 85.0%)
router violations                0 at both levels                                    tile and top sign-off
===============================  ==================================================  ==========================

The final netlists of both levels are proved equal to their RTL
(``runs/equivalence.rst``). All 30 scan chains shift correctly in
simulation, at the top on its placed netlist with its tiles
(``runs/scan_shift.rst``). No control output is unknown after reset in the
four-state simulation of the RTL (``runs/xcheck.rst``).

Known limitations and open items
--------------------------------

The release layout is built by a flow that has changed since ``efa3aa8``.
The tiles' clock pins are retuned on their views after the tree is built,
``axi_clk`` is aligned to ``clk`` after routing, spare hold buffers are
taken out in the ECO stage, and the result row of the tile edge is split
400 ps for the top and 138 ps for the tile (``runs/closure.rst``).
``make signoff`` has not been run, and no whole sign-off run, flat timing
or view correlation has been recorded on that layout. Its trial layouts
read +20.2 ps of setup and +7.3 ps of hold at the finish
(``runs/closure.rst``).

Open items:

* On the trial layouts the result row reads 425.0 of its 400 ps at
  ``u_tile_2``, 87 ps of it hold buffers that the ECO stage kept. The flow's
  gate lists it in ``signoff/pending`` (``runs/closure.rst``).
* On ``efa3aa8`` the whole flat design misses setup by 10.7 ps at SS on
  input paths into the chain, so ``make flat-timing`` fails there
  (``runs/flat_timing.rst``). The top's own timing, with the tiles by their
  view, meets the same paths.
* On ``efa3aa8`` the ``axi_clk`` registers lie 61 to 88 ps after the top's
  ``clk`` registers at SS (``runs/flat_timing.rst``). The crossings meet
  with the 70 ps of inter-clock uncertainty, but the offset is more than the
  20 ps that ``make targets`` allows. The trial of the new flow brought it
  to -6.8 ps after routing (``runs/closure.rst``).
* The views' clock-tree arcs carry no derate. A timer that reads them
  places the registers behind a clock pin about 5% of their latency earlier
  than flat timing does (12.8 ps at the top's ``clk`` at SS,
  ``runs/view_correlation.rst``). At the reset pins the top's view gives
  the clock latency back under the constraints' bound.
* The scan chains are stitched by location, not by clock leaf, and the
  tile's tree was not made shallower. Of the top's 5,575 hold cells, 2,862
  end at scan inputs (``runs/aeq_top_route.rst``). Scan capture is not
  simulated.
* In Verilator the bench's random stimulus depends on the order in which
  processes run, and in the simulator named in ``tools/`` the stand-ins
  ignore ``+seed``, so the stimulus of the ``stalls`` run differs between
  the two.
* The constraints set no limit on clock-pin slew. The sign-off's clock
  check limits it at TT (31.6 of 60 ps at the top, top sign-off).
* The outline is 1.38 : 1 against the 4:3 rectangle of the specification
  (``doc/spec.rst``, Floorplan).

Limits of the kit and of the checks:

* The memories are the platform's models. Their Liberty is typical only
  (0.7 V, 25 C) and is used at every corner with a 10% derate, they have no
  layout (their cells are empty in the GDS), and their power is their
  Liberty's with 4 mW added, about 8.1 mW each. ``doc/integration.rst``
  (Memories) says what a chip must merge and time again.
* DRC of the top ran on 200 of the die's 999 windows, and 93,437 markers in
  13 rules that stock blocks also break were not judged. ASAP7 has no LVS
  deck, so LVS traced the metal and vias to the cells' pins and extracted
  no device, and at the top it did not look inside the tiles (top
  sign-off).
* The sign-off's RTL check compared 555 of 75,665 points, in the update's
  multipliers, by 20,000 random cycles rather than by proof
  (``runs/aeq_top_signoff.rst``). The project's own proof covers them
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

``make signoff`` has not been run as a whole, so its time is not known.
Its parts took:

==================================  ====================================  ================================
step                                time                                  run
==================================  ====================================  ================================
tile, synthesis to GDS              under a minute on 4 threads           ``runs/aeq_tile_route.rst``
top, synthesis to GDS               about 16 minutes on 4 threads,        ``runs/aeq_top_route.rst``
                                    4.2 GB at most
top's whole sign-off run            34 minutes on 8 jobs                  ``runs/aeq_top_signoff.rst``
                                                                          (sixth run)
tile's whole sign-off run           not recorded
flat timing                         39.5 s                                ``runs/flat_timing.rst``
view correlation                    36 s                                  ``runs/view_correlation.rst``
equivalence of the top              44.9 s on 4 threads                   ``runs/equivalence.rst``
scan shift of the top               7 s                                   ``runs/scan_shift.rst``
==================================  ====================================  ================================

The sign-off runs take ``SIGNOFF_JOBS`` jobs, 8 unless set.
