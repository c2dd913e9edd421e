Aletheia-EQ 2.0 release notes
=============================

Release 2.0 is the fourth hand-off of the Aletheia-EQ node as a hard macro
on ASAP7 at 678 ps (1.475 GHz), after releases 1.0, 1.1 and 1.2, and the
first at three lanes. One macro is one node of a daisy chain of up to
eight, with 16 antennas a node, 12 users and three Neumann orders
(``doc/spec.rst``).

Release 2.0 is the layout that commit ``a9dcf21`` builds. ``make signoff``
from a fresh clone of that commit, with an empty build folder and an empty
``HOME``, gave ``SIGNOFF PASS aeq_tile`` and ``SIGNOFF PASS aeq_top`` and
passed every own check (``runs/release.rst``, eighth run). The sign-off
command's ``--release`` runs gave ``SIGNOFF PASS aeq_tile`` (27 checks) and
``SIGNOFF PASS aeq_top`` (30 checks).
The figures below are those of that run unless a row names another.

Changes since 1.2
-----------------

Release 1.2 is the layout of commit ``3e423c7`` at two lanes
(``runs/release.rst``, seventh run), signed off against the limits in its
own ``signoff/``. Release 2.0 changes:

* ``LANES`` is 3 by the sizing rule of ``runs/lanes.rst``. A frame of 64
  cycles carries three subcarriers, so a node takes one every 21.33 cycles
  (69 M subcarriers/s, 448 frames and 19.4 us for a 40 MHz carrier), the
  broadcast is 96 bits and a link message 12 beats. A chain must be built of
  nodes of the same ``LANES``. The locked limits changed with it: the
  throughput goal is at most 21.34 cycles a subcarrier and the outline goal
  at most 124,000 um2.
* The head of the longest chain, eight nodes with four PHY cycles a hop,
  needs ``D = 3``; ``D = 2`` covers a chain delay of up to 57 cycles
  (``doc/spec.rst``, Chain depth; ``doc/integration.rst``, Choosing ``D``).
  ``make ci-round-trip`` runs the testbench on that chain's head.
* The chain counts its waiting descriptors as a thermometer code, and the
  tiles east of the spine take copies of the stall and broadcast registers,
  each with its own tree (``runs/three_lanes.rst``).
* The floorplan gives a gate the unit of the loads of its output where they
  have one, which cleared an overflow under the rooms of the operand stage.
* The finish stage's output-hold margin is 30 ps, as output setup's, and
  its input-setup margin 10 ps (``runs/clock_power.rst``, Port margins).
* The view check times the netlist side as the block itself, so the wire
  behind each port counts (``runs/view_correlation.rst``).
* ``make ci`` runs the steps that need no layout beside the flow.

The macro grows to 397.872 x 298.080 um, and the pins move with the die
and the units' spans (``doc/integration.rst``, Pins).

==========================================  =======================  =======================
figure                                      release 1.2              release 2.0
==========================================  =======================  =======================
lanes, cycles a subcarrier (workload)       2, 32.00                 3, 21.22
synthesized cells, tile / top               9,933 / 62,888           13,809 / 75,403
placed cells, tile / top / in all           11,093 / 89,600 /        15,279 / 98,809 /
                                            222,716                  282,157
outline, tile                               46.44 x 57.24 um         54.216 x 68.040 um
outline, macro                              366.768 x 265.68 um      397.872 x 298.080 um
                                            (97,442.9 um2)           (118,597.7 um2)
cell area, tile / top                       1,821.0 / 16,086.6 um2   2,522.2 / 18,369.3 um2
``clk`` mean arrival, SS / TT / FF          337.8 / 264.3 / 225.5    373.2 / 287.5 / 242.3
                                            ps                       ps
``axi_clk`` mean arrival, SS                336.1 ps                 367.1 ps
``clk`` tree buffers, wire                  1,395, 79.4 mm           1,812, 99.3 mm
clock gates                                 189                      222
sequential + clock, top (goal 45 mW)        22.0 mW                  28.3 mW
combinational power, top, TT                16.62 mW                 24.53 mW
macro power with its tiles (estimate)       264.0 mW                 326.8 mW
hold cells at the top                       1,697                    2,051
setup / hold, tile sign-off                 +20.1 / +7.9 ps          +19.7 / +5.0 ps
setup / hold, top sign-off                  +35.8 / +7.7 ps          +16.2 / +9.6 ps
setup / hold, flat                          +11.2 / +8.0 ps          +15.2 / +5.7 ps
stall / broadcast rows, flat                204.3 / 316.5 ps         244.5 / 256.6 ps
SLVT share, tile / top                      7.7% / 14.9%             8.8% / 20.1%
==========================================  =======================  =======================

Release 1.2's figures are those of its release run and of ``make
clock-report`` on it; release 2.0's those of its release run and of ``make
clock-report`` on its layout (``runs/clock_power.rst``). Mean arrivals are
sign-off's, at the top's port registers; power is sign-off's at TT on the
workload.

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
setup, tile                      +19.7 ps                                            tile sign-off
hold, tile                       +5.0 ps                                             tile sign-off
setup, top                       +16.2 ps (estimate)                                 top sign-off
hold, top                        +9.6 ps at FF (estimate)                            top sign-off
setup and hold, flat             +15.2 ps at SS, +5.7 ps at FF in ``func``,          flat
                                 +203.0 and +5.7 ps in ``shift``; no endpoint
                                 misses
``clk`` mean arrival             373.2 ps at SS (plan: at most 380 ps)               top sign-off
skew across the hierarchy        52.2 ps at SS, 32.4 ps at FF (120 ps allowed)       flat
tiles against the top            -8.8 to +0.3 ps at SS, -5.9 to +16.2 ps at FF       flat
                                 (about 10 ps, missed at FF; ``signoff/pending``)
``axi_clk`` against ``clk``      -14.8 ps at SS, -0.2 ps at FF                       flat, ``make targets``
stall and broadcast at the tile  244.5 of 250 ps and 256.6 of 330 ps at SS           flat
pins
result row, top part             361.3 of 400 ps                                     finish stage of the
                                                                                     release run
throughput                       21.22 cycles a subcarrier (at most 21.34),          tile and top sign-off
                                 workload as the middle node of eight
synthesized cells                13,809 a tile, 75,403 at the top                    tile and top sign-off
outline                          tile 54.216 x 68.040 um, macro 397.872 x            tile and top sign-off
                                 298.080 um (118,597.7 um2, 1.335 : 1)
cell area                        2,522.2 um2 a tile, 18,369.3 um2 at the top         tile and top sign-off
power                            13.32 mW a tile, 326.8 mW for the macro with its    tile and top sign-off
                                 tiles (estimate); the top's sequential and clock
                                 power 28.3 mW (goal: at most 45)
static IR drop                   top VDD 1.57%, VSS 1.46% of 2%; tile VDD 0.58%,     tile and top sign-off
                                 VSS 0.38% of 1% (estimate, shared out in
                                 ``doc/integration.rst``)
SLVT share                       8.8% tile, 20.1% top, 12.7% block (at most 32%)     ``make targets``
hold cells                       2,051 at the top (aim 1,379, missed;                ``make clock-report``
                                 ``signoff/pending``)
coverage                         lines 100% and branches 96.7% in the tile,          tile and top sign-off
                                 99.7% and 99.2% at the top
mutants caught                   93.3% in the tile (control 95.0%), 96.7% at the     tile and top sign-off
                                 top (control 85.0%)
router violations                0 at both levels                                    tile and top sign-off
===============================  ==================================================  ==========================

The final netlists of both levels are proved equal to their RTL
(``make equiv-tile equiv-top``, release run). All 30 scan chains shift
correctly in simulation, at the top on its placed netlist with its tiles
(``make scan-sim-tile scan-sim-top``, release run). No control output is
unknown after reset in the four-state simulation of the RTL (``make
xcheck``, release run). Each hand-off SDC, read alone, gives the worst
setup and hold of the clocked and port paths that the project's
constraints give (``make handoff-check``, release run). The views of both
levels correlate with their netlists within 5 ps or 2% for every clock row
and clocked data pin class at SS, TT and FF but the tile's ``bcast_user``
and the top's resets, for the reasons in ``runs/view_correlation.rst``, and
the tile's command registers' hold at the memory at SS, which the view
gives 5.5 ps early, on the safe side (``make view-check``, release run;
``runs/release.rst``, eighth run).

Known limitations and open items
--------------------------------

* The top holds 2,051 hold cells against the aim of 1,379
  (``signoff/pending``, ``runs/clock_power.rst``). The input delay of 0 at
  the mean arrival leaves about a delay cell a bit on the 990 input paths
  that take them.
* The tiles' registers reach +16.2 ps from the top's mean at FF, against
  about 10 ps. The feeds are balanced at SS, and the far tiles' feeds carry
  more wire, which FF does not speed up. Three changes of the feed did not
  help (``signoff/pending``, ``runs/three_lanes.rst``).
* The top's tree has 1,812 buffers and 99.3 mm of wire behind 222 clock
  gates. Moving each gate to its registers made the tree longer, and
  cloning gates was not tried (``runs/three_lanes.rst``).
* The stall reaches the farthest tile pin on its side at 244.5 of its
  250 ps by flat timing.
* The locked testbench's ``tile_pins`` run is sized for two lanes, and at
  three lanes its entry list overwrites lane 2's entry 5. One of the tile's
  mutants survives that testbench for it and is caught by the tile's unit
  bench (``runs/mutants.rst``).
* Scan capture is not simulated; scan shift is.
* In Verilator the bench's random stimulus depends on the order in which
  processes run, and in the simulator named in ``tools/`` the stand-ins
  ignore ``+seed``, so the stimulus of the ``stalls`` run differs between
  the two.
* The constraints set no limit on clock-pin slew. The sign-off's clock
  check limits it (33.3 ps at the top, top sign-off).

Limits of the kit and of the checks:

* The memories are the platform's models. Their Liberty is typical only
  (0.7 V, 25 C) and is used at every corner with a 10% derate, they have no
  layout (their cells are empty in the GDS), and their power is their
  Liberty's with 4 mW added. ``doc/integration.rst`` (Memories) says what a
  chip must merge and time again.
* DRC of the top ran on 240 of the die's 1,200 windows, and 120,548 markers
  in 14 rules that stock blocks also break were not judged. ASAP7 has no
  LVS deck, so LVS traced the metal and vias to the cells' pins and
  extracted no device, and at the top it did not look inside the tiles (top
  sign-off).
* The sign-off's RTL check compared 555 of 88,454 points, in the update's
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

The release run took 1 h 17 min 23 s on 8 threads with 8 sign-off jobs
(``runs/release.rst``, eighth run, with each step's time). Release 1.2's
took 1 h 6 min 40 s.

Release 1.2 is rebuilt the same way from a clean checkout of its commit,
``3e423c7``, and release 1.1 from ``98c2cd8``; their notes are in those
commits' ``doc/release.rst``.
