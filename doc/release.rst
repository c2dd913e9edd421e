Aletheia-EQ 1.2 release notes
=============================

Release 1.2 is the third hand-off of the Aletheia-EQ node as a hard macro
on ASAP7 at 678 ps (1.475 GHz), after releases 1.0 and 1.1. One macro is
one node of a daisy chain of up to eight, with 16 antennas a node, 12 users
and three Neumann orders (``doc/spec.rst``).

Release 1.2 is the layout that commit ``3e423c7`` builds. ``make signoff``
from a fresh clone of that commit, with an empty build folder and an empty
``HOME``, gave ``SIGNOFF PASS aeq_tile`` and ``SIGNOFF PASS aeq_top`` and
passed every own check (``runs/release.rst``, seventh run). The sign-off
command's ``--release`` runs gave ``SIGNOFF PASS aeq_tile`` (27 checks) and
``SIGNOFF PASS aeq_top`` (30 checks).
The figures below are those of that run unless a row names another.

Changes since 1.1
-----------------

Release 1.1 is the layout of commit ``98c2cd8`` (``runs/release.rst``,
fourth run). Release 1.2 changes the top's clock and its registers
(``runs/clock_power.rst``):

* The held registers of the top's units take their clock through clock
  gates (185 on ``clk`` and 4 on ``axi_clk``, on 20,411 register bits)
  where the workload leaves them idle, by the rule of ``doc/spec.rst``
  (Clock gating). This is the first change of the RTL since its freeze,
  with the power report as its reason. The tile's RTL is unchanged.
* The tiles' clock pins are fed by a planned tree of SLVT buffers, and the
  top's register tree, of SLVT buffers too, is padded at its root to meet
  them (``doc/spec.rst``, Clock distribution). The tile's own tree is of
  SLVT buffers. ``axi_clk``'s trunk is of the register tree's cells, spaced
  along the band and back. The ECO stage adds at most two delay buffers to
  a tile's feed and added none.
* Hold repair may take the platform's delay cells, and each block's tied
  inputs get a tie cell beside the block.
* The top's 400 ps bound on the tiles' result pins now stands in sign-off
  too, and keeps the clocked checks through those pins (``-probe``): before,
  the bound cut them, and the hold of the tiles' result paths was checked
  by flat timing alone (``runs/handoff_sdc.rst``).
* ``make handoff`` writes each mode's SDC resolved on the final layout,
  which a timer reads without the sign-off command, and ``make
  handoff-check`` compares it with the project's constraints. The views'
  clock-tree arcs carry the constraints' derates.
* ``make clock-report`` writes the latency by segment, the trees, the
  delay buffers, power by class and unit, and the hold cells of a finished
  top.

The pins and the views' pins are unchanged. The clock latency that a chip
must allow for is 192 ps shorter at SS (``doc/integration.rst``, Clocks).

==========================================  =======================  =======================
figure                                      release 1.1              release 1.2
==========================================  =======================  =======================
``clk`` mean arrival, SS / TT / FF          529.8 / 404.3 / 335.6    337.8 / 264.3 / 225.5
                                            ps                       ps
``axi_clk`` mean arrival, SS                540.7 ps                 336.1 ps
all registers, flat, SS                     546.9 to 591.4 ps        339.4 to 374.0 ps
``clk`` tree buffers and levels             1,120 in 12 to 15        1,395 in 10 to 12
``clk`` tree wire                           32.7 mm                  79.4 mm
clock gates                                 3                        189
delay buffers on the tiles' feeds           37, and 7 repeaters      none
``axi_clk`` trunk                           19 BUFx4 at its pin      11 BUFx12f SLVT along
                                                                     the band
sequential power, top, TT                   44.36 mW                 14.75 mW
clock power, top, TT                        19.41 mW                 7.22 mW
sequential + clock, top (goal 45 mW)        63.8 mW                  22.0 mW
combinational power, top, TT                18.73 mW                 16.62 mW
sequencer / chain / update                  7.44 / 20.13 / 27.17 mW  3.50 / 7.17 / 13.99 mW
clock tree buffers / gates / hold cells     19.40 / 0.01 / 0.48 mW   7.08 / 0.14 / 0.12 mW
macro power (estimate)                      311.4 mW                 264.0 mW
hold cells at the top                       3,224                    1,697
cell area, top                              18,672.4 um2             16,086.6 um2
placed cells, top                           121,330                  89,600
setup / hold, top sign-off                  +5.5 / +7.3 ps           +35.8 / +7.7 ps
setup / hold, flat                          +4.1 / +0.1 ps           +11.2 / +8.0 ps
SLVT share, tile / top                      11.0% / 13.1%            7.7% / 14.9%
==========================================  =======================  =======================

Release 1.1's figures are those of its release run and of ``make
clock-report`` on it; release 1.2's those of its release run and of ``make
clock-report`` on its layout (``runs/clock_power.rst``). Mean arrivals are
sign-off's, at the top's port registers; power is sign-off's at TT on the
workload, by unit from its instance table.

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
                            netlist with scan, Liberty at SS, TT and FF, SPEF at each
                            corner, the scan description (``LEVEL_scan.txt``,
                            ``doc/scan.rst``) and the SDC of each mode resolved on the
                            final layout (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``),
                            beside the constraints ``constraints/LEVEL.sdc``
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
setup, tile                      +20.1 ps                                            tile sign-off
hold, tile                       +7.9 ps                                             tile sign-off
setup, top                       +35.8 ps (estimate)                                 top sign-off
hold, top                        +7.7 ps at FF (estimate)                            top sign-off
setup and hold, flat             +11.2 ps at SS, +8.0 ps at FF, in ``func`` and      flat
                                 ``shift``; no endpoint misses
``clk`` mean arrival             337.8 ps at SS (plan: at most 380 ps)               top sign-off
skew across the hierarchy        34.6 ps at SS, 27.7 ps at FF (120 ps allowed)       flat
tiles against the top            -5.4 to +7.0 ps at SS, -6.0 to +11.4 ps at FF       flat
``axi_clk`` against ``clk``      -3.5 ps at SS, -1.1 ps at FF                        flat, ``make targets``
stall and broadcast at the tile  204.3 of 250 ps and 316.5 of 330 ps at SS           flat
pins
result row, top part             334.9 of 400 ps                                     finish stage of the
                                                                                     release run
throughput                       32 cycles a subcarrier (at most 32), workload as    tile and top sign-off
                                 the middle node of eight
synthesized cells                9,933 a tile, 62,888 at the top                     tile and top sign-off
outline                          tile 46.44 x 57.24 um, macro 366.768 x 265.68 um    tile and top sign-off
                                 (97,442.9 um2, 1.38 : 1)
cell area                        1,821.0 um2 a tile, 16,086.6 um2 at the top         tile and top sign-off
power                            9.29 mW a tile, 264.0 mW for the macro with its     tile and top sign-off
                                 tiles (estimate); the top's sequential and clock
                                 power 22.0 mW (goal: at most 45)
static IR drop                   VDD 1.44%, VSS 1.42% of the 3%                      tile and top sign-off
                                 (estimate, shared out in ``doc/integration.rst``)
SLVT share                       7.7% tile, 14.9% top, 10.6% block (at most 32%)     ``make targets``
hold cells                       1,697 at the top (aim 1,379, missed;                ``make clock-report``
                                 ``signoff/pending``)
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
xcheck``, release run). Each hand-off SDC, read alone, gives the worst
setup and hold of the clocked and port paths that the project's
constraints give, to 0.000 ps (``make handoff-check``, release run). The
views of both levels correlate with their netlists within 5 ps or 2% for
every clock row and clocked data pin class at SS, TT and FF but the top's
scan inputs' setup (+5.0 to +5.4 ps); the tile's ``bcast_user`` and the
top's resets stay over as before, for the reasons in
``runs/view_correlation.rst`` (``make view-check``, release run).

Known limitations and open items
--------------------------------

* The top holds 1,697 hold cells against the aim of 1,379. Three changes
  were tried; the input delay of 0 at the mean arrival leaves about a delay
  cell a bit on the input paths (``signoff/pending``,
  ``runs/clock_power.rst``).
* The spine memories' clock pins come 133 ps (``u_iter_mem``) and 72 ps
  (``u_mf_mem``) ahead of the registers' mean at SS, and the tiles'
  memories 91 to 105 ps ahead, as they hang on the register tree below its
  root's pads; every path to and from them meets.
* Behind 185 clock gates the top's tree takes 10 to 12 levels and 79.4 mm
  of wire, where release 1.1 had 32.7 mm; its power fell from 19.4 to 7.2
  mW.
* The finish stage times the port paths with margins (7 ps on input setup
  and output hold, 30 ps on output setup). On this layout sign-off put the
  mean ``clk`` arrival 7.2 ps after the flow's, 0.2 ps more than the 7 ps
  stand for, and flat timing read output setup up to 28.1 ps and output
  hold up to 25.9 ps below the flow; every port path met in both by 38 ps
  or more (``runs/clock_power.rst``, Port margins).
* The top's view gives the scan inputs' setup 5.0 to 5.4 ps later than its
  netlist, just over the 5 ps of the view check; the cause was not found
  (``runs/view_correlation.rst``).
* Scan capture is not simulated; scan shift is.
* In Verilator the bench's random stimulus depends on the order in which
  processes run, and in the simulator named in ``tools/`` the stand-ins
  ignore ``+seed``, so the stimulus of the ``stalls`` run differs between
  the two.
* The constraints set no limit on clock-pin slew. The sign-off's clock
  check limits it (33.4 ps at the top, top sign-off).
* The outline is 1.38 : 1 against the 4:3 rectangle of the specification
  (``doc/spec.rst``, Floorplan).

Limits of the kit and of the checks:

* The memories are the platform's models. Their Liberty is typical only
  (0.7 V, 25 C) and is used at every corner with a 10% derate, they have no
  layout (their cells are empty in the GDS), and their power is their
  Liberty's with 4 mW added, about 8.1 mW each. ``doc/integration.rst``
  (Memories) says what a chip must merge and time again.
* DRC of the top ran on 200 of the die's 999 windows, and 94,102 markers in
  13 rules that stock blocks also break were not judged. ASAP7 has no LVS
  deck, so LVS traced the metal and vias to the cells' pins and extracted
  no device, and at the top it did not look inside the tiles (top
  sign-off).
* The sign-off's RTL check compared 550 of 75,605 points, in the update's
  multipliers, by 20,000 random cycles rather than by proof (top
  sign-off). The project's own proof covers those points
  (``runs/equivalence.rst``).

Rebuilding
----------

The release is rebuilt from a clean checkout with

::

    make signoff THREADS=4

It builds both levels to GDS through the ECO stage and their views, runs
each level's whole sign-off run one at a time, then the project's own
checks (the flow's gate, flat timing, targets, view correlation, the
hand-off SDC check, scan shift, the reset check, floorplan checks,
equivalence and the unit benches), and writes each verdict with its time to
``build/signoff/summary.txt``. ``SIGNOFF_RECORD=1`` records the sign-off
figures in ``runs/signoff.csv``. It needs the ASAP7 platform of the
installed flow scripts (``$FLOW_HOME``), the tools and versions of
``tools/README.rst``, Verilator, Python 3 with numpy and pytest, and the
installed ``signoff`` command. ``build/`` is best a link to a folder
outside the checkout.

The release run took 1 h 6 min 40 s on 8 threads with 8 sign-off jobs; a
CI rehearsal shared the machine for its last 22 minutes (``runs/release.rst``,
seventh run, with each step's time). Release 1.1's run took 1 h 37 min 13 s.

Release 1.1 is rebuilt the same way from a clean checkout of its commit,
``98c2cd8``; its notes are in that commit's ``doc/release.rst``.
