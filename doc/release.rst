Aletheia-EQ 2.1 release notes
=============================

Release 2.1 is the fifth hand-off of the Aletheia-EQ node as a hard macro
on ASAP7 at 678 ps (1.475 GHz), after releases 1.0, 1.1, 1.2 and 2.0, and
the second at three lanes. One macro is one node of a daisy chain of up to
eight, with 16 antennas a node, 12 users and three Neumann orders
(``doc/spec.rst``).

Release 2.1 is the layout that commit ``6ecf62b`` builds. ``make signoff``
from a fresh clone of that commit, with an empty build folder and an empty
``HOME``, gave ``SIGNOFF PASS aeq_tile`` and ``SIGNOFF PASS aeq_top`` and
passed every own check (``runs/release.rst``, ninth run). The sign-off
command's ``--release`` runs gave ``SIGNOFF PASS aeq_tile`` (27 checks) and
``SIGNOFF PASS aeq_top`` (30 checks). The figures below are those of that
run unless a row names another.

Changes since 2.0
-----------------

Release 2.0 is the layout of commit ``a9dcf21`` (``runs/release.rst``,
eighth run). Release 2.1 mends four defects of its RTL, each with a bench
run that failed on the old RTL (``runs/rtl_mends.rst``):

* A node reads idle only once the beat with ``symbol_last`` has been
  taken. Before, ``STATUS[0]`` read 0, ``BURSTS`` counted the burst and a
  ``CONFIG`` write or a start was taken while up to three groups of symbols
  were still in the block, and a core reset then lost them.
* An estimate load takes 4 cycles an antenna at three lanes, because each
  estimate beat is freed by the last word that reads it. Before, every
  antenna stalled three cycles (47 stall cycles in the prologue at
  ``C = 3``).
* A chain of real nodes runs at full rate. The local partial buffer holds
  one frame of messages (52 beats) and the update's return buffer two
  messages (24 beats). Before, a chain with ``C >= 2`` fell to about 25.8
  cycles a subcarrier, which the testbench's emulated neighbours could not
  show.
* The AXI reset reaches the register file through one register after its
  synchronizer, so every AXI register takes it on the same edge. Before, an
  AXI reset alone could clear an ``ERRORS`` flag, and the ready outputs
  fell between ``axi_clk`` edges. The readies now rise on the third edge
  after the release.

The tile's sign-off holds ``result_*`` to the 520 ps outside delay of its
constraints (the result row's 400 ps and 120 ps of skew), where it held
them to 330 ps. The interface and specification now say what the ports
alone could not settle, among them when a start reaches the core, that no
sample beat is taken after ``sample_last``, that estimate beats must be
offered without waiting for samples, and the chain delay at the head as a
bound with the delays that real chains measured (``doc/interface.rst``,
``doc/spec.rst``, Chain depth). ``make ci`` runs the new benches of
``tests/node``, ``tests/chain`` and ``tests/reset``. The macro's outline and
pins are those of release 2.0.

==========================================  =======================  =======================
figure                                      release 2.0              release 2.1
==========================================  =======================  =======================
cycles a subcarrier (workload; two to       21.22; 25.83 to 26.08    21.22; 21.17 to 21.31
eight real nodes)
synthesized cells, tile / top               13,809 / 75,403          13,809 / 81,164
placed cells, tile / top / in all           15,279 / 98,809 /        15,279 / 122,060 /
                                            282,157                  305,408
cell area, tile / top                       2,522.2 / 18,369.3 um2   2,522.2 / 21,506.7 um2
``clk`` mean arrival, SS / TT / FF          373.2 / 287.5 / 242.3    379.5 / 293.5 / 248.3
                                            ps                       ps
``axi_clk`` mean arrival, SS                367.1 ps                 380.8 ps
``clk`` tree buffers, wire                  1,812, 99.3 mm           1,879, 105.0 mm
clock gates                                 222                      234
sequential + clock, top (goal 45 mW)        28.3 mW                  29.7 mW
combinational power, top, TT                24.53 mW                 26.11 mW
macro power with its tiles (estimate)       326.8 mW                 330.4 mW
hold cells at the top                       2,051                    2,314
setup / hold, tile sign-off                 +19.7 / +5.0 ps          +19.7 / +5.0 ps
setup / hold, top sign-off                  +16.2 / +9.6 ps          +16.4 / +9.7 ps
setup / hold, flat                          +15.2 / +5.7 ps          +12.3 / +5.7 ps
stall / broadcast rows, flat                244.5 / 256.6 ps         193.0 / 283.6 ps
tiles against the top's mean, FF            -5.9 to +16.2 ps         -4.1 to +7.7 ps
SLVT share, tile / top                      8.8% / 20.1%             8.8% / 15.6%
==========================================  =======================  =======================

Release 2.0's figures are those of its release run and of ``make
clock-report`` on it; release 2.1's those of its release run and of ``make
clock-report`` on its layout (``runs/clock_power.rst``). Mean arrivals are
sign-off's, at the top's port registers; power is sign-off's at TT on the
workload. The chain figures are those of ``tests/chain`` on each RTL
(``runs/rtl_mends.rst``).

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
setup, top                       +16.4 ps (estimate)                                 top sign-off
hold, top                        +9.7 ps at FF (estimate)                            top sign-off
setup and hold, flat             +12.3 ps at SS, +5.7 ps at FF in ``func``,          flat
                                 +138.2 and +5.7 ps in ``shift``; no endpoint
                                 misses
``clk`` mean arrival             379.5 ps at SS (plan: at most 380 ps)               top sign-off
skew across the hierarchy        49.6 ps at SS, 38.2 ps at FF (120 ps allowed)       flat
tiles against the top            -7.0 to -0.9 ps at SS, -4.1 to +7.7 ps at FF        flat
                                 (about 10 ps)
``axi_clk`` against ``clk``      -5.9 ps at SS, +4.0 ps at FF                        flat, ``make targets``
stall and broadcast at the tile  193.0 of 250 ps and 283.6 of 330 ps at SS           flat
pins
result row, top part             353.3 of 400 ps                                     finish stage of the
                                                                                     release run
throughput                       21.22 cycles a subcarrier (at most 21.34),          tile and top sign-off
                                 workload as the middle node of eight
synthesized cells                13,809 a tile, 81,164 at the top                    tile and top sign-off
outline                          tile 54.216 x 68.040 um, macro 397.872 x            tile and top sign-off
                                 298.080 um (118,597.7 um2, 1.335 : 1)
cell area                        2,522.2 um2 a tile, 21,506.7 um2 at the top         tile and top sign-off
power                            13.38 mW a tile, 330.4 mW for the macro with its    tile and top sign-off
                                 tiles (estimate); the top's sequential and clock
                                 power 29.7 mW (goal: at most 45)
static IR drop                   top VDD 1.58%, VSS 1.46% of 2%; tile VDD 0.59%,     tile and top sign-off
                                 VSS 0.38% of 1% (estimate, shared out in
                                 ``doc/integration.rst``)
SLVT share                       8.8% tile, 15.6% top, 11.5% block (at most 32%)     ``make targets``
hold cells                       2,314 at the top (aim 1,379, missed;                ``make clock-report``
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
``runs/release.rst``, ninth run).

Known limitations and open items
--------------------------------

* The top holds 2,314 hold cells against the aim of 1,379
  (``signoff/pending``, ``runs/clock_power.rst``). The input delay of 0 at
  the mean arrival leaves about a delay cell a bit on input paths, which
  take 1,223 of them.
* The top's tree has 1,879 buffers and 105.0 mm of wire behind 230 clock
  gates. Moving each gate to its registers made the tree longer at release
  2.0, and cloning gates was not tried (``runs/three_lanes.rst``).
* The mean ``clk`` arrival at the top's registers is 379.5 ps at SS, 0.5 ps
  inside the plan's 380 ps.
* No testbench shows what the sequencer's stall for a diagonal message's
  local room guards with the 52-beat local buffer. The locked testbench
  does not reach it (the top sign-off's coverage lists that line), and a
  trial unit-bench scenario that reached it passed with the condition
  removed (``runs/rtl_mends.rst``).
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
  check limits it (32.9 ps at the top, top sign-off).

Limits of the kit and of the checks:

* The memories are the platform's models. Their Liberty is typical only
  (0.7 V, 25 C) and is used at every corner with a 10% derate, they have no
  layout (their cells are empty in the GDS), and their power is their
  Liberty's with 4 mW added. ``doc/integration.rst`` (Memories) says what a
  chip must merge and time again.
* DRC of the top ran on 240 of the die's 1,200 windows, and 131,963 markers
  in 13 rules that stock blocks also break were not judged. ASAP7 has no
  LVS deck, so LVS traced the metal and vias to the cells' pins and
  extracted no device, and at the top it did not look inside the tiles (top
  sign-off).
* The sign-off's RTL check compared 560 of 100,115 points, in the update's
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
