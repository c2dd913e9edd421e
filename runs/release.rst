Release runs
============

``make signoff`` builds both levels from a clean checkout, runs each
level's whole sign-off and then every own check (``README.rst``). It was
run nine times from a fresh clone with an empty build folder and an empty
``HOME``; the third is release 1.0, the fourth release 1.1, the seventh
release 1.2, the eighth release 2.0, the first at three lanes, and the
ninth release 2.1. The fifth and sixth, of the release 1.2 flow, are not
signed off.

Ninth run: release 2.1
----------------------

``make signoff THREADS=8 SIGNOFF_RECORD=1`` from a fresh clone of commit
``6ecf62b`` (the RTL mends of ``rtl_mends.rst``) with an empty build
folder and an empty ``HOME``, on 2026-12-26 from 13:18 UTC. It took
1 h 54 min 8 s, with a CI rehearsal sharing the machine for its first 41
minutes and the tile's ``--release`` run from 14:57 to 15:09 UTC. It
signed the block off: both levels' whole sign-off runs gave SIGNOFF PASS and every own check
passed. Its summary (``build/signoff/summary.txt``):

::

    make signoff at 6ecf62b, 2026-12-26 13:18 UTC, THREADS=8
    signoff-build          PASS   1584 s
    signoff-aeq_tile       PASS    580 s
    signoff-aeq_top        PASS   3206 s
    ci-gate                PASS      1 s
    flat-timing            PASS     42 s
    targets                PASS     43 s
    view-check             PASS     25 s
    handoff-check          PASS    528 s
    scan-sim-tile          PASS      3 s
    scan-sim-top           PASS     17 s
    xcheck                 PASS      1 s
    check-floorplan-tile   PASS      2 s
    check-floorplan-top    PASS      2 s
    equiv-tile             PASS      7 s
    equiv-top              PASS     68 s
    signoff-unit           PASS    739 s
    total                  PASS   6848 s

The sign-off figures were recorded in ``runs/signoff.csv`` by this run.
Its final DEF of both levels matched, by SHA-256, the one that the last
trial of ``rtl_mends.rst`` had built from the same RTL and flow in a
scratch worktree. The tile came out as in release 2.0. The tile's sign-off
now holds ``result_*`` to the constraints' 0.52 ns outside delay, and it
passed.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS aeq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS aeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ================  ================
figure                          aeq_tile          aeq_top
==============================  ================  ================
setup slack, SS                 +19.7 ps          +16.4 ps
hold slack, FF                  +5.0 ps           +9.7 ps
``clk`` mean arrival, SS        165.2 ps          379.5 ps
``clk`` mean arrival, TT / FF   123.5 / 101.1 ps  293.5 / 248.3 ps
clock skew                      14.0 ps           52.7 ps
power, TT, workload             13.38 mW          330.4 mW
                                                  (estimate)
sequential + clock, TT          7.59 mW           29.7 mW (goal 45)
static IR drop                  0.59%             1.58%
synthesized cells               13,809            81,164
placed cells                    15,279            122,060
cell area                       2,522.2 um2       21,506.7 um2
die area                        3,688.9 um2       118,597.7 um2
                                                  (goal 124,000)
throughput (bench)              21.22             21.22
==============================  ================  ================

The top's coverage (1,818 of 1,823 lines, 628 of 633 branches) leaves the
sequencer's stall for a diagonal message's local room (line 1590)
unreached: with the 52-beat local buffer the bench's messages always find
room. The mutation draws gave survivors of the kinds that the unit benches
already catch (``mutants.rst``).

Flat timing, targets and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing met in every session: setup +12.3 ps at SS and hold +5.7 ps at
FF in ``func``, +138.2 ps and +5.7 ps in ``shift``. The stall reached the
tile pin at 193.0 of its 250 ps (tile 9) and the broadcast at 283.6 of
330 ps (tile 11) at SS. ``make targets``: SLVT 8.8% in the tile, 15.6% at
the top and 11.5% over the block; skew across the hierarchy 49.6 ps at SS
and 38.2 ps at FF; ``axi_clk`` -5.9 and +4.0 ps from ``clk``; the tiles'
means -7.0 to -0.9 ps from the top's at SS and -4.1 to +7.7 ps at FF, so
the row of ``signoff/pending`` on the tiles' offset at FF was removed. The
hand-off SDCs agreed with the project's constraints. The view check gave
the rows over that release 2.0 gave: the top's resets, the tile's
``bcast_user`` and the tile's ``clk to mem_*`` hold at SS (142.0 ps by the
view against 147.6 ps by the netlist).

``--release`` runs
~~~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` was run on each level on the
release run's clone and build folder, one at a time, each into a folder of
its own (``--out``): the tile's with 6 jobs from 14:57 to 15:09 UTC, while
the release run's last steps ran, and the top's with 8 jobs from 15:14 to
16:06 UTC.

::

    SIGNOFF PASS aeq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS aeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both gave the figures of the release run's whole sign-off runs, and each
compared them with ``runs/signoff.csv`` as the release run had recorded
it.

CI rehearsal
~~~~~~~~~~~~

``bash .ci/run`` with ``CI=true`` and an empty ``HOME`` on a fresh clone
of ``6ecf62b``, on this machine from 13:19 UTC beside the release run: 13
passed, 0 failed in 2,433 s (41 min). ``make ci`` has one more step than
at release 2.0, ``ci-block``, which runs the benches of ``tests/node``,
``tests/chain`` (about nine minutes, most of it the eight-node build) and
``tests/reset``. The commits after ``6ecf62b`` change records and
documents only.

Eighth run: release 2.0
-----------------------

``make signoff THREADS=8 SIGNOFF_RECORD=1`` from a fresh clone of commit
``a9dcf21`` (three lanes, the flow of ``runs/three_lanes.rst``) with an
empty build folder and an empty ``HOME``, on 2026-12-26 from 01:45 UTC. It
took 1 h 17 min 23 s with the machine to itself but for short probes. It
signed the block off: both levels' whole sign-off runs gave SIGNOFF PASS
and every own check passed. Its summary (``build/signoff/summary.txt``):

::

    make signoff at a9dcf21, 2026-12-26 01:45 UTC, THREADS=8
    signoff-build          PASS   1145 s
    signoff-aeq_tile       PASS    430 s
    signoff-aeq_top        PASS   2422 s
    ci-gate                PASS      2 s
    flat-timing            PASS     36 s
    targets                PASS     38 s
    view-check             PASS     19 s
    handoff-check          PASS    369 s
    scan-sim-tile          PASS      2 s
    scan-sim-top           PASS      8 s
    xcheck                 PASS      1 s
    check-floorplan-tile   PASS      2 s
    check-floorplan-top    PASS      1 s
    equiv-tile             PASS      5 s
    equiv-top              PASS     38 s
    signoff-unit           PASS    125 s
    total                  PASS   4643 s

The sign-off figures were recorded in ``runs/signoff.csv`` by this run.
Its final DEF of both levels matched, by SHA-256, the one that ``make
top-finish`` had built in the working build folder from ``b9213cb``, whose
files differ from ``a9dcf21``'s only in ``runs/``.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS aeq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS aeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ================  ================
figure                          aeq_tile          aeq_top
==============================  ================  ================
setup slack, SS                 +19.7 ps          +16.2 ps
hold slack, FF                  +5.0 ps           +9.6 ps
``clk`` mean arrival, SS        165.2 ps          373.2 ps
``clk`` mean arrival, TT / FF   123.5 / 101.1 ps  287.5 / 242.3 ps
clock skew                      14.0 ps           51.1 ps
power, TT, workload             13.32 mW          326.8 mW
                                                  (estimate)
sequential + clock, TT          7.56 mW           28.3 mW (goal 45)
static IR drop                  0.58%             1.57%
synthesized cells               13,809            75,403
placed cells                    15,279            98,809
cell area                       2,522.2 um2       18,369.3 um2
die area                        3,688.9 um2       118,597.7 um2
                                                  (goal 124,000)
throughput (bench)              21.22             21.22
==============================  ================  ================

``--release`` runs
~~~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` was run once on each level on
the release run's clone and build folder, one at a time,
each into a folder of its own (``--out``): the tile's with 6 jobs from
03:04 to 03:14 UTC, and the top's with 8 jobs from 03:15 to 03:57 UTC, the
CI rehearsal sharing the machine until 03:32:

::

    SIGNOFF PASS aeq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS aeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both gave the same figures as the release run's whole sign-off runs (top
+16.2 ps setup at SS, +9.6 ps hold at FF, 326.8 mW, sequential and clock
28.3 mW; tile +19.7 ps and +5.0 ps), and each compared them with
``runs/signoff.csv`` as the release run had recorded it.

CI rehearsal
~~~~~~~~~~~~

``bash .ci/run`` with ``CI=true`` and an empty ``HOME`` on a fresh clone
of ``12a2dcc`` (the release commit with two records added), on this
machine from 03:04 to 03:32 UTC, beside the ``--release`` runs below: 12
passed, 0 failed in 1,674 s (28 min; 35 min at two lanes, with the steps
one after another). ``make ci`` now runs the flow in the background beside
the model tests, unit benches, the testbench, the round trip and the
function checks, then the steps that need the layout. Its flow at 4
threads built the same finish figures as the release run at 8 (setup
+7.6 ps, hold +9.9 ps, rows within). A second rehearsal, of ``de1919f``
from 03:59 UTC, stopped in its unit benches when the machine's disk filled
up with scratch build folders of earlier sessions; once they were removed,
a rehearsal of ``4722e39``, which holds these records, passed 12 of 12 in
1,515 s (25 min, 04:34 to 04:59 UTC) with the machine to itself. The
commits after ``12a2dcc`` change records and documents only.

Flat timing, targets and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing met in every session: setup +15.2 ps at SS and hold +5.7 ps at
FF in ``func``, +203.0 ps and +5.7 ps in ``shift``. The stall reached the
tile pin at 244.5 of its 250 ps (tile 1) and the broadcast at 256.6 of
330 ps (tile 9) at SS. ``make targets``: SLVT 8.8% in the tile, 20.1% at
the top and 12.7% over the block; skew across the hierarchy 52.2 ps at SS
and 32.4 ps at FF; ``axi_clk`` -14.8 and -0.2 ps from ``clk``; the tiles'
means -8.8 to +0.3 ps from the top's at SS and -5.9 to +16.2 ps at FF. The
hand-off SDCs agreed with the project's constraints on every compared
figure, to 0.000 ps. The view check passed with the top's resets and the
tile's ``bcast_user`` over, as before, and the top's ``scan_*`` rows within
1.6 ps since the check times the block itself (``view_correlation.rst``).
One row is over that was not at two lanes: the tile's ``clk to mem_*`` hold
at SS, 142.3 ps by the view against 147.8 ps by the netlist. The view's one
clock-tree arc gives every output the tile's earliest register (142.3 ps),
while the earliest of the 74 command registers is 147.8 ps, so the view is
5.5 ps pessimistic for the memory's hold there; at TT and FF the row is
within.

Seventh run: release 1.2
------------------------

``make signoff THREADS=8 SIGNOFF_RECORD=1`` from a fresh clone of commit
``3e423c7`` (the sixth run's flow with the hand-off step's summary mended
and the top's views written through the tile's bare views) with an empty
build folder and an empty ``HOME``, on 2026-12-25 from 20:54 UTC. It took
1 h 6 min 40 s; a CI rehearsal of the same commit shared the machine for
its last 22 minutes, and the tile's ``--release`` run for its last 4. It signed the block off: both levels' whole sign-off
runs gave SIGNOFF PASS and every own check passed. Its summary
(``build/signoff/summary.txt``):

::

    make signoff at 3e423c7, 2026-12-25 20:54 UTC, THREADS=8
    signoff-build          PASS   1120 s
    signoff-aeq_tile       PASS    354 s
    signoff-aeq_top        PASS   1977 s
    ci-gate                PASS      1 s
    flat-timing            PASS     27 s
    targets                PASS     29 s
    view-check             PASS     19 s
    handoff-check          PASS    320 s
    scan-sim-tile          PASS      2 s
    scan-sim-top           PASS      9 s
    xcheck                 PASS      1 s
    check-floorplan-tile   PASS      2 s
    check-floorplan-top    PASS      1 s
    equiv-tile             PASS      4 s
    equiv-top              PASS     29 s
    signoff-unit           PASS    105 s
    total                  PASS   4000 s

The sign-off figures were recorded in ``runs/signoff.csv`` by this run.
Its layouts of both levels (GDS, DEF, final and synthesized netlists,
SPEF) matched the sixth run's byte for byte (``cmp``), and so did every
figure of both levels' sign-off reports but the RTL simulation's time;
only the top's views and what reads them differ. ``make clock-report`` on
this run's build gave the same report as on the sixth run's.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS aeq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS aeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ================  ================
figure                          aeq_tile          aeq_top
==============================  ================  ================
setup slack, SS                 +20.1 ps          +35.8 ps
hold slack, FF                  +7.9 ps           +7.7 ps
mean clock arrival at the       141.2 ps          337.8 ps
port registers, SS
clock skew                      12.0 ps           32.3 ps
synthesized cells               9,933             62,888
placed cells                    11,093            89,600
cell area                       1,821.0 um2       16,086.6 um2
die area                        2,658.2 um2       97,442.9 um2
utilization                     72.1%             61.8%
power (estimate at the top)     9.29 mW           264.0 mW
sequential + clock power, TT    5.16 mW           22.0 mW (goal 45)
static IR drop                  0.31%             1.14%
router violations               0                 0
==============================  ================  ================

``--release`` runs
~~~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` was run once on each level on
the release run's build folder, one at a time, each into a folder of its
own (``--out``), the tile's with 6 jobs from 21:57 to 22:03 UTC, as the
release run ended, and the top's with 8 jobs from 22:04 to 22:38 UTC:

::

    SIGNOFF PASS aeq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS aeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both gave the same figures as the release run's whole sign-off runs (top
+35.8 ps setup at SS, +7.7 ps hold at FF, 264.0 mW, sequential and clock
22.0 mW; tile +20.1 ps and +7.9 ps), and each compared them with
``runs/signoff.csv`` as the release run had recorded it.

CI rehearsal
~~~~~~~~~~~~

``bash .ci/run`` with ``CI=true`` and an empty ``HOME`` on a fresh clone
of ``3e423c7``, on this machine from 21:38 to 22:13 UTC, alongside the
release run's last steps and the ``--release`` runs: 11 passed, 0 failed
(35 min). The commits after ``3e423c7`` change records and documents only;
a second rehearsal on a fresh clone of ``3f69ce9``, which holds these
records, passed 11 of 11 in 35 min (22:38 to 23:13 UTC).

Flat timing, targets, views and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing met in every session: setup +11.2 ps at SS and hold +8.0 ps at
FF in ``func``, +175.6 ps and +8.0 ps in ``shift``; the stall and broadcast
reached the tiles' pins in 204.3 of 250 ps and 316.5 of 330 ps at SS; the
skew across the hierarchy was 34.6 ps at SS and 27.7 ps at FF
(``flat_timing.rst``). ``make targets`` passed: SLVT share 7.7% in the
tile, 14.9% at the top and 10.6% over the block; ``axi_clk`` -3.5 ps from
``clk`` at SS and -1.1 ps at FF; the tiles' means -5.4 to +7.0 ps from the
top's at SS and -6.0 to +11.4 ps at FF. The view check passed with 6 of 60
rows of the top over (the resets and the scan inputs' setup) and every
clock row within 0.7 ps (``view_correlation.rst``). The hand-off check
passed with every figure of both levels and modes equal to 0.000 ps
(``handoff_sdc.rst``).

What the flow reported on the way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    register pads: one more, tiles +24.9 ps from the registers
    register pads: one more, tiles +10.6 ps from the registers
    clock alignment: axi_clk after clk by SS -13.5, FF -8.8, 10 buffers of 18.2 ps, +1
    hold recovery: 7 of 7 hold buffers taken out
    clock alignment: axi_clk after clk by SS -1.0, FF -0.3 once routed
    tile alignment: u_tile_0 +12.0 ps from its aim after the second round
    tile alignment: u_tile_3 +10.4 ps from its aim after the second round
    tile alignment: u_tile_7 +10.3 ps from its aim after the second round
    8_finish: setup_wns_ps 0.0, ..., setup_worst_ps 24.1, hold_worst_ps 8.0, stall 202.3, broadcast 314.6, result 334.9, read 240.3, command 56.8, rows_over 0, repaired 0, drc 0

The other nine tiles ended within 4.9 ps of their aim by the views, and no
tile's feed took a delay buffer.


Sixth run: ef71d2b, not signed off
----------------------------------

``make signoff THREADS=8 SIGNOFF_RECORD=1`` from a fresh clone of commit
``ef71d2b`` (the result bound with ``-probe``, the hand-off check that
reads the project's constraints in OpenROAD, the finish stage's result
row taken on each path) with an empty build folder and an empty ``HOME``,
on 2026-12-25 from 19:35 UTC. It took 1 h 1 min 10 s. Its summary:

::

    make signoff at ef71d2b, 2026-12-25 19:35 UTC, THREADS=8
    signoff-build          PASS    973 s
    signoff-aeq_tile       PASS    311 s
    signoff-aeq_top        PASS   1890 s
    ci-gate                PASS      1 s
    flat-timing            PASS     24 s
    targets                PASS     25 s
    view-check             PASS     18 s
    handoff-check          FAIL    293 s
    scan-sim-tile          PASS      2 s
    scan-sim-top           PASS      7 s
    xcheck                 PASS      1 s
    check-floorplan-tile   PASS      1 s
    check-floorplan-top    PASS      1 s
    equiv-tile             PASS      4 s
    equiv-top              PASS     25 s
    signoff-unit           PASS     94 s
    total                  FAIL   3670 s

::

    SIGNOFF PASS aeq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS aeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels' whole sign-off runs passed. The hand-off step printed
``hand-off SDC check: FAIL ()`` after all four of its checks had passed
(every figure equal to 0.000 ps): the list of levels without a mode came
out as a blank, which the step took for a failure. Commit ``4b2666d``
strips it; on this run's build the step then passed, and with a damaged
SDC in place of every hand-off SDC it failed and named the four checks.
The view check passed, but the top's view gave ``clk`` at FF 5.4 ps (2.2%)
more latency at setup than its netlist, because the top's views read the
tile's derated views and scaled their own arcs again; commit ``3e423c7``
writes them through the tile's bare views (``view_correlation.rst``). Its
layout is the one that the seventh run rebuilt (below).

Two more runs were stopped. That of ``1e488fd`` was stopped in the tile's
sign-off, once its finish stage had read the result row as 0.0 ps, which
``ef71d2b`` mended. That of ``4b2666d`` was stopped in the top's ECO stage
for ``3e423c7``.

Fifth run: 460b7b4, not signed off
----------------------------------

``make signoff THREADS=8 SIGNOFF_RECORD=1`` from a fresh clone of commit
``460b7b4`` (the gated RTL, the planned clock feeds, pads at the register
tree's root in the ECO stage) with an empty build folder and an empty
``HOME``, on 2026-12-25 from 15:55 UTC. It took 1 h 8 min 33 s. Its summary
(``build/signoff/summary.txt``):

::

    make signoff at 460b7b4, 2026-12-25 15:55 UTC, THREADS=8
    signoff-build          PASS   1241 s
    signoff-aeq_tile       PASS    381 s
    signoff-aeq_top        FAIL   1882 s
    ci-gate                PASS      2 s
    flat-timing            PASS     31 s
    targets                PASS     31 s
    view-check             PASS     23 s
    handoff-check          FAIL    357 s
    scan-sim-tile          PASS      3 s
    scan-sim-top           PASS      7 s
    xcheck                 PASS      1 s
    check-floorplan-tile   PASS      2 s
    check-floorplan-top    PASS      2 s
    equiv-tile             PASS      3 s
    equiv-top              PASS     33 s
    signoff-unit           PASS    114 s
    total                  FAIL   4113 s

::

    SIGNOFF PASS aeq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL aeq_top (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults, record
    ERROR rtl          0 of 1 items passed, 347 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    hand-off SDC of aeq_top, func: FAIL, 492 warnings or errors from reading build/aeq_top/abstract/aeq_top_func.sdc alone

The top's RTL check read five arrays written from several gated clocks as
memories, which no library maps: the chain's local buffer, written by
bank, and the sequencer's sample and estimate buffers and its G x step and
bundle counters. Commit ``fb201cf`` keeps each entry in a register of its
own, as the update unit's gated arrays were. On the layout that the CI
rehearsal of ``e140b03`` built from it, ``signoff run signoff/aeq_top.toml
--only rtl`` passed (1 of 1; 548 of 75,605 points by random cycles, as
before). Every other check of the
top's sign-off passed, with the goals: sequential and clock power 22.7 mW
(at most 45) and the die 97,442.9 um2. The hand-off SDCs of the top carried
the bound on the tiles' result pins, which ``sta`` rejects at pins of a
block taken as a view (``handoff_sdc.rst``). The run's figures are in
``clock_power.rst``; ``runs/signoff.csv`` was not renewed from it, since
it signs nothing off.

Five earlier runs of this flow were stopped, and none is kept: those of
``4346e82`` and ``a998929``, whose placements left the tiles' tied inputs
on two tie cells across the die (the slew that trial t6's sign-off
failed); that of ``0a73946``, whose tree stage hung seven pads that drove
nothing on the clock pin's net, which ``287db46`` mended; that of
``287db46``, after flat timing, whose setup missed by 2.1 ps with the
routed registers 27 to 42 ps ahead of the tiles (``clock_power.rst``, r1);
and that of ``162f921`` in its first minutes, once trial t7 showed that its
third pad cost flat hold 6.9 ps.

Fourth run: release 1.1
-----------------------

``make signoff THREADS=8 SIGNOFF_RECORD=1`` from a fresh clone of commit
``98c2cd8`` (a late tile sheds a tree buffer in series with its own in the
ECO stage, ``closure.rst``, Fourth round) with an empty build folder and
an empty ``HOME``, on 2026-12-25 from 05:46 UTC. It took 1 h 37 min 13 s
of wall time (the top's route stage peaked at 4.1 GB); the build step took
longer than in the third run because the tile's ``--release`` run below
shared the machine with it. It signed the block off: both levels' whole
sign-off runs gave SIGNOFF PASS and every own check passed. Its summary
(``build/signoff/summary.txt``):

::

    make signoff at 98c2cd8, 2026-12-25 05:46 UTC, THREADS=8
    signoff-build          PASS   2679 s
    signoff-aeq_tile       PASS    397 s
    signoff-aeq_top        PASS   2573 s
    ci-gate                PASS      0 s
    flat-timing            PASS     33 s
    targets                PASS     33 s
    view-check             PASS     21 s
    scan-sim-tile          PASS      1 s
    scan-sim-top           PASS      7 s
    xcheck                 PASS      0 s
    check-floorplan-tile   PASS      0 s
    check-floorplan-top    PASS      1 s
    equiv-tile             PASS      3 s
    equiv-top              PASS     32 s
    signoff-unit           PASS     53 s
    total                  PASS   5833 s

The sign-off figures were recorded in ``runs/signoff.csv`` by this run.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS aeq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS aeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ================  ================
figure                          aeq_tile          aeq_top
==============================  ================  ================
setup slack, SS                 +28.4 ps          +5.5 ps
hold slack, FF                  +7.7 ps           +7.3 ps
mean clock arrival at the       164.7 ps          529.8 ps
port registers, SS
clock skew                      9.1 ps            43.0 ps
synthesized cells               9,933             90,700
placed cells                    11,233            121,330
cell area                       1,842.3 um2       18,672.4 um2
die area                        2,658.2 um2       97,442.9 um2
utilization                     72.9%             64.5%
power (estimate at the top)     9.58 mW           311.4 mW
static IR drop                  0.45%             1.17%
router violations               0                 0
==============================  ================  ================

The top's worst setup path at SS now lies inside the update
(``total_0[0]`` to ``middle_product[21]``), and its worst hold at FF is
``symbol_ready`` into ``symbol_data[68]``. The tile's layout is the same
as in the third run: its GDS, netlists, DEF, SPEF and views matched the
third run's build byte for byte (``cmp``), and so did the top's
synthesized netlist and route stage (``6_route.odb``). The top's ECO and
finish databases matched those of the trial in ``closure.rst`` (Fourth
round) byte for byte.

``--release`` runs
~~~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` was run once on each level,
one at a time, each into a folder of its own (``--out``) with 4 and 8
jobs:

::

    SIGNOFF PASS aeq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS aeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ran on the release run's build folder after the run, from 07:24
to 08:00 UTC. The tile's ran from 05:47 to 06:01 UTC, while the release
run was building, on the project's build folder, whose tile files matched
the release run's by SHA-256 (GDS, netlists, DEF, SPEF and views;
compared at 06:06 UTC). Both gave the same figures as the whole runs of
the release run (top +5.5 ps setup at SS, +7.3 ps hold at FF, 311.36 mW;
tile +28.4 ps and +7.7 ps).

Flat timing
~~~~~~~~~~~

Every session met: setup +4.1 ps at SS and hold +0.1 ps at FF in
``func``, the same hold and +112.9 ps of setup in ``shift``; the stall and
broadcast reached the tiles' pins in 196.5 of 250 ps and 261.7 of 330 ps at
SS; the skew across the hierarchy was 44.5 ps at SS and 26.5 ps at FF
(``flat_timing.rst``, which is this run's report). ``make targets``
passed: SLVT share 11.0% in the tile, 13.1% at the top and 12.0% over the
block; ``axi_clk`` +15.6 ps from ``clk`` at SS and -18.3 ps at FF; the
tiles' means -3.4 to +5.9 ps from the top's at SS and -13.1 to +1.3 ps at
FF, ``u_tile_1`` at +3.9 ps at SS (+26.5 ps in the third run).

What the flow reported on the way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    tile alignment: u_tile_1 +57.4 ps from its aim, 0 levels up, 1 buffers out, 1 tree buffers out, 0 in, BUFx6f_ASAP7_75t_L, +1.8 ps
    tile alignment: u_tile_1 +0.8 ps from its aim after the second round
    tile alignment: u_tile_11 -6.6 ps from its aim after the second round
    clock alignment: axi_clk after clk by SS +20.0, FF -14.2 after the second round
    hold ends: 355 hold buffers taken off late paths
    hold ends: 205 buffers at 92 data pins under 5.0 ps of hold, 6 stopped by setup
    final round 1: setup 1.6 ps at SS, hold -2.7 ps at FF
    final round 2: setup 5.2 ps at SS, hold 1.5 ps at FF
    final round 3: setup 4.5 ps at SS, hold 1.5 ps at FF
    8_finish: setup_wns_ps 0.0, ..., setup_worst_ps 4.1, hold_worst_ps 1.5, stall 200.0, broadcast 258.4, result 393.2, ..., rows_over 0, repaired 4, drc 0

The other ten tiles ended within 3.7 ps of their aim by the views. The
finish stage ended its three rounds under its hold aim of 2 ps; flat
timing and sign-off met hold at FF by 0.1 ps and 7.3 ps.

Third run: release 1.0
----------------------

``make signoff THREADS=8 SIGNOFF_RECORD=1`` from a fresh clone of commit
``17dd464`` with an empty build folder and an empty ``HOME``, on
2026-12-25 from 01:54 UTC. It took 1 h 15 min 17 s of wall time (the top's
finish stage peaked at 3.8 GB), and it signed the block off: both
levels' whole sign-off runs gave SIGNOFF PASS and every own check passed.
Its summary (``build/signoff/summary.txt``):

::

    make signoff at 17dd464, 2026-12-25 01:54 UTC, THREADS=8
    signoff-build          PASS   1659 s
    signoff-aeq_tile       PASS    357 s
    signoff-aeq_top        PASS   2313 s
    ci-gate                PASS      0 s
    flat-timing            PASS     32 s
    targets                PASS     32 s
    view-check             PASS     20 s
    scan-sim-tile          PASS      1 s
    scan-sim-top           PASS      7 s
    xcheck                 PASS      0 s
    check-floorplan-tile   PASS      1 s
    check-floorplan-top    PASS      0 s
    equiv-tile             PASS      3 s
    equiv-top              PASS     36 s
    signoff-unit           PASS     55 s
    total                  PASS   4517 s

The sign-off figures were recorded in ``runs/signoff.csv`` by this run.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS aeq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS aeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ================  ================
figure                          aeq_tile          aeq_top
==============================  ================  ================
setup slack, SS                 +28.4 ps          +4.8 ps
hold slack, FF                  +7.7 ps           +10.0 ps
mean clock arrival at the       164.7 ps          529.6 ps
port registers, SS
clock skew                      9.1 ps            43.0 ps
synthesized cells               9,933             90,700
placed cells                    11,233            121,355
cell area                       1,842.3 um2       18,675.5 um2
die area                        2,658.2 um2       97,442.9 um2
utilization                     72.9%             64.5%
power (estimate at the top)     9.58 mW           311.4 mW
static IR drop                  0.45%             1.17%
router violations               0                 0
==============================  ================  ================

The top's figures rest on the tiles' views and the memories'
typical-only models, and are estimates in that sense
(``doc/integration.rst``).

``--release`` runs
~~~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` was run once on each level
after the release run, one at a time, each into a folder of its own
(``--out``) with 4 and 8 jobs:

::

    SIGNOFF PASS aeq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS aeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ran on the release run's build folder, from 03:13 to 03:54 UTC.
The tile's ran, from 01:55 UTC while the release run was building, on the
project's build folder, whose tile files were by then the same as the
release run's by SHA-256 (GDS, netlist, DEF, SPEF and views; compared at
02:07 UTC). Both gave the same figures as the whole runs of the release
run (top +4.8 ps setup at SS, +10.0 ps hold at FF, 311.37 mW; tile
+28.4 ps and +7.7 ps).

Flat timing
~~~~~~~~~~~

Every session met: setup +4.1 ps at SS and hold +3.1 ps at FF in
``func``, the same hold and +112.9 ps of setup in ``shift``; the stall and
broadcast reached the tiles' pins in 196.5 of 250 ps and 261.7 of 330 ps at
SS; the skew across the hierarchy was 44.5 ps at SS and 33.3 ps at FF
(``flat_timing.rst``, which is this run's report). ``make targets``
passed: SLVT share 11.0% in the tile, 13.1% at the top and 12.0% over the
block; ``axi_clk`` +15.7 ps from ``clk`` at SS and -18.2 ps at FF; the
tiles' means -3.3 to +26.5 ps from the top's at SS, ``u_tile_1`` the late
one.

What the flow reported on the way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    tile alignment: u_tile_1 +23.6 ps from its aim after the second round
    tile alignment: u_tile_11 -6.5 ps from its aim after the second round
    clock alignment: axi_clk after clk by SS +20.1, FF -14.1 after the second round
    hold ends: 348 hold buffers taken off late paths
    hold ends: 204 buffers at 95 data pins under 5.0 ps of hold, 7 stopped by setup
    final round 1: setup -2.0 ps at SS, hold -1.9 ps at FF
    hold ends: 22 buffers at 28 data pins under 5.0 ps of hold, 0 stopped by setup
    final round 2: setup 4.8 ps at SS, hold 2.7 ps at FF
    8_finish: setup_wns_ps 0.0, ..., setup_worst_ps 4.8, hold_worst_ps 2.7, stall 200.1, broadcast 258.5, result 395.2, ..., rows_over 0, repaired 2, drc 0

The other ten tiles ended within 3.5 ps of their aim by the views. The
finish stage's figures include its port margins (``closure.rst``, Third
round).

The same commit's flow had built this layout in the project's build folder
before the release run (the trial with the 30 ps margin in
``closure.rst``); the two gave the same tile GDS, netlist, DEF, SPEF and
views, the same top ``7_eco.odb``, ``8_finish.gds`` and ``8_finish.v``
(by SHA-256), and the same four flat-timing reports.


Second run
----------

``make signoff THREADS=8 SIGNOFF_RECORD=1`` from a fresh clone of commit
``6ca21bb`` (the finish stage counting the ports 7 ps later), with an empty
build folder and an empty ``HOME``, on 2026-12-25 from 00:16 UTC, 1 h 18
min 42 s in all. It did not sign the block off: the top's sign-off failed
on hold at FF alone, and flat timing and the targets failed with it. Its
summary:

::

    make signoff at 6ca21bb, 2026-12-25 00:16 UTC, THREADS=8
    signoff-build          PASS   1799 s
    signoff-aeq_tile       PASS    347 s
    signoff-aeq_top        FAIL   2381 s
    ci-gate                PASS      0 s
    flat-timing            FAIL     31 s
    targets                FAIL     30 s
    view-check             PASS     21 s
    scan-sim-tile          PASS      1 s
    scan-sim-top           PASS      7 s
    xcheck                 PASS      0 s
    check-floorplan-tile   PASS      1 s
    check-floorplan-top    PASS      0 s
    equiv-tile             PASS      3 s
    equiv-top              PASS     39 s
    signoff-unit           PASS     62 s
    total                  FAIL   4722 s

::

    SIGNOFF PASS aeq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    FAIL  slack        40 of 42 items passed, 477 s
            fail hold/func/FF: -0.001392 ns (at least 0), symbol_ready to u_update/u_symbols.symbol_data[72]$_DFFE_PP_/D; 3 of 51107 endpoints miss, by 0.001683 ns in all
    SIGNOFF FAIL aeq_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Setup now met at sign-off (+5.2 ps at SS) and the slew passed, but the
offset that the finish stage put on the inputs' minimum delay eased their
hold by 7 ps, where sign-off read them only 3.4 ps easier than the flow
without it: the finish stage read +2.2 ps of hold at FF, sign-off -1.4 ps.
Flat timing read +1.4 ps of setup at SS (``unit_reset_n`` to the output
``return_in_credit``) and -4.9 ps of hold at FF on the same input paths
(``symbol_ready`` to ``symbol_data[72]``, 5 endpoints, -11.8 ps in all),
with the ports counted from a register in ``u_tile_2``. Its records
stayed in its clone; ``runs/signoff.csv`` holds the third run's.

First run
---------

``make signoff THREADS=8 SIGNOFF_RECORD=1`` from a fresh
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
for the failing top as well, and replaced there by the third run's. The ``--release`` runs of the sign-off
command were not made.

Sign-off
~~~~~~~~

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
~~~~~~~~~~~

The tiles' register means lie 616.6 to 628.4 ps at SS against 619.9 ps
for the top's registers, so within -3.3 and +8.5 ps of them, and the skew
across the hierarchy is 44.3 ps at SS and 32.8 ps at FF (``axi_clk``'s
registers at 626.6 ps, +6.7 ps from ``clk``'s at SS). The stall and
broadcast reach the tiles' pins within their shares (195.7 of 250 ps and
253.7 of 330 ps at SS). The whole design misses setup at SS by 43.7 ps on
the same input path as the top's own sign-off, and meets hold at both
corners (+17.2 ps at SS, +2.9 ps at FF in ``func``).

What the flow reported on the way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    clock alignment: axi_clk after clk by SS -92.9, FF -92.0, 17 buffers of 26.2 ps, +4
    clock alignment: axi_clk after clk by SS +10.3, FF -30.6 once routed
    tile alignment: u_tile_3 -6.4 ps from its aim after the second round
    tile alignment: u_tile_5 +5.3 ps from its aim after the second round
    8_finish: setup_wns_ps -36.2, hold_wns_ps 0.0, result 415.1, rows_over 1, repaired 1, drc 0

The other ten tiles ended within 3.4 ps of their aim. The repair in the
finish stage left 136 endpoints short at SS.
