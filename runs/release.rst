Release run
===========

``make signoff THREADS=8 SIGNOFF_RECORD=1`` was run once, from a fresh
clone of commit ``0472d8b`` with an empty build folder and an empty
``HOME``, on 2026-12-24 from 20:13 UTC. It took 1 h 18 min 42 s of wall
time and at most 15.8 GB. It did not sign the block off: the tile passed
its whole sign-off run, the top failed it on setup slack and on the slew
at two clock-buffer inputs, and the flow gate, flat timing and the
targets failed with it. Its summary (``build/signoff/summary.txt``):

::

    make signoff at 0472d8b, 2026-12-24 20:13 UTC, THREADS=8
    signoff-build          PASS   1637 s
    signoff-aeq_tile       PASS    377 s
    signoff-aeq_top        FAIL   2498 s
    ci-gate                FAIL      0 s
    flat-timing            FAIL     41 s
    targets                FAIL     38 s
    view-check             PASS     24 s
    scan-sim-tile          PASS      2 s
    scan-sim-top           PASS      8 s
    xcheck                 PASS      0 s
    check-floorplan-tile   PASS      0 s
    check-floorplan-top    PASS      1 s
    equiv-tile             PASS      3 s
    equiv-top              PASS     37 s
    signoff-unit           PASS     57 s
    total                  FAIL   4723 s

``targets`` failed because flat timing, which it needs, failed; it
measured nothing. ``ci-gate`` read the commit's ``signoff/pending``,
which was empty; the two items it failed on are listed there since.
The sign-off figures were recorded in ``runs/signoff.csv`` by this run,
for the failing top as well. The ``--release`` runs of the sign-off
command were not made.

Sign-off
--------

::

    SIGNOFF PASS aeq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 3 pins over; worst late_sink_12/A 0.365 ns (at most 0.32), late_sink_6/A 0.3593 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.039615 ns (at least 0), symbol_ready to u_update/u_symbols.read_index[4]$_SDFFE_PP0P_/D; 136 of 51107 endpoints miss, by 2.689 ns in all
    SIGNOFF FAIL aeq_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The worst path runs from the input ``symbol_ready`` into a register of the
update whose clock arrives 82 ps before the register that the ports'
budgets count from, through two pairs of hold buffers. The chain's result
registers miss the top's 400 ps bound by up to 15.1 ps, and the result
row of the finish stage reads 415.1 of 400 ps. The two slew failures are
the inputs of the buffers of tiles 7 and 11 (``late_sink_12`` and
``late_sink_6``), fed over long wires from the upper trunks.

==============================  ================  ================
figure                          aeq_tile          aeq_top
==============================  ================  ================
setup slack, SS                 +28.4 ps          -39.6 ps
hold slack, FF                  +7.7 ps           +7.7 ps
clock latency, SS               164.7 ps          589.5 ps
clock skew                      9.1 ps            42.8 ps
synthesized cells               9,933             90,700
placed cells                    11,233            121,626
cell area                       1,842.3 um2       18,720.9 um2
die area                        2,658.2 um2       97,442.9 um2
utilization                     72.9%             64.5%
power (estimate at the top)     9.58 mW           311.5 mW
static IR drop                  0.45%             1.17%
router violations               0                 0
==============================  ================  ================

The tile's registers now arrive 164.7 ps after its clock pin at SS,
against 201 to 209 ps on the layout of ``efa3aa8``.

Flat timing
-----------

The tiles' register means lie 616.6 to 628.4 ps at SS against 619.9 ps
for the top's registers, so within -3.3 and +8.5 ps of them, and the skew
across the hierarchy is 44.3 ps at SS and 32.8 ps at FF (``axi_clk``'s
registers at 626.6 ps, +6.7 ps from ``clk``'s at SS). The stall and
broadcast reach the tiles' pins within their shares (195.7 of 250 ps and
253.7 of 330 ps at SS). The whole design misses setup at SS by 43.7 ps on
the same input path as the top's own sign-off, and meets hold at both
corners (+17.2 ps at SS, +2.9 ps at FF in ``func``).

What the flow reported on the way
---------------------------------

::

    clock alignment: axi_clk after clk by SS -92.9, FF -92.0, 17 buffers of 26.2 ps, +4
    clock alignment: axi_clk after clk by SS +10.3, FF -30.6 once routed
    tile alignment: u_tile_3 -6.4 ps from its aim after the second round
    tile alignment: u_tile_5 +5.3 ps from its aim after the second round
    8_finish: setup_wns_ps -36.2, hold_wns_ps 0.0, result 415.1, rows_over 1, repaired 1, drc 0

The other ten tiles ended within 3.4 ps of their aim. The repair in the
finish stage left 136 endpoints short at SS.
