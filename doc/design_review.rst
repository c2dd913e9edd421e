Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a case
that broke the plan as first written, the fix that the plan now carries, and
the test or run that shows the fix. No requirement was eased. A second round
(rows R2-1 to R2-3) came later and used the same method. A third round
(rows R3-1 to R3-7) came from the closure of the signed-off layout, where
flat timing, the views and the constraints were read against each other,
a fourth (rows R4-1 to R4-4) from the release runs' sign-off and flat
timing, and a fifth (rows R5-1 to R5-8) from reading release 1.1's clock
and power as a chip team would. The plan of release 1.2 that answered the
fifth round was reviewed by reading before work on it began; its cases are
rows DR-13 to DR-15. The plan of release 2.0, the block at three lanes, was
reviewed the same way, and its cases are rows DR-16 to DR-20.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - The stall is set in cycle t. The memory returns the word of address A4
       in t, the stalled input register keeps A3's word and the held address
       re-reads A5, so the lanes see A3, A5, A5 and A4 is lost.
     - A memory read is a pipeline stage. While stalled, the macro is driven
       from a held copy of the previous command and re-reads the owed word in
       the last stall cycle.
     - Bench run ``stalls``: random sample starvation and symbol
       backpressure at every frame phase, every output checked bit for bit.
   * - DR-2
     - high
     - The totals of one message arrive as ``4 LANES`` beats back to back.
       The update needs ``x(0)`` and ``x(k)`` reads and whole-word writes (no
       write mask; three-user beats against four-user words), 12 accesses in
       8 cycles on one single-port macro.
     - The update holds a return buffer of two messages, reads the operands of
       the next two expected messages ahead into three slots (the order is
       fixed), with a read sequencer for each memory, starts a beat once its
       words are in, and writes whole words once assembled.
     - Bench run ``return_burst``: zero-gap return beats at one a cycle;
       assertion that the return buffer never overflows.
   * - DR-3
     - high
     - With the update given priority on the in-flight memories, its bursts
       land on the broadcast's reads for some round trips: 3 to 7 stall
       cycles a frame, about 34 cycles a subcarrier against 32.
     - A fixed slot table on each in-flight memory; a busy port is never a
       stall cause.
     - Workload run (middle node of eight) and the head and tail runs, each
       printing ``subcarrier_cycles``, goal at most 32.
   * - DR-4
     - high
     - Reserving symbol-buffer room when a group is issued keeps about
       ``4D + 1`` groups outstanding: 6.9 kbit at D = 2 and two lanes.
     - Room is reserved when the group's GX2 step is issued: ``D + 1``
       groups, three groups of storage (2.3 kbit).
     - Bench run with symbol backpressure; assertion in the update that the
       symbol buffer never overflows.
   * - DR-5
     - high
     - After the last group of a burst the MF step has no samples, the
       global stall freezes the frame, and the last ``3D`` groups never
       finish. A local empty step would break the beat order between nodes.
     - ``sample_last`` on the same subcarrier in every node; after it every
       node runs ``3D`` flush frames in the same way.
     - Every bench run ends a burst with no further input and checks that
       every symbol leaves.
   * - DR-6
     - high
     - An AXI reset alone, or a write of D or the role while running,
       changes D at one node of eight: from then the n-th beat means another
       message there and every total is wrong.
     - Role, D and C live in core registers reset only by ``rst_n``, loaded
       by a start while idle; writes while running get SLVERR; an AXI reset
       clears only AXI-side state.
     - Bench run ``axi``: AXI reset in mid-traffic with exact results, and a
       ``CONFIG`` write while running answered SLVERR and ignored.
   * - DR-7
     - high
     - A core reset of one node with beats in flight leaves its neighbour
       short of credits for good and restarts it at message 0 while the
       others are at message N, and nothing is flagged.
     - Framing bit ``_first`` checked against the schedule, a flag for a beat
       without credit, credits re-initialised after reset (a sender starts at
       zero, a receiver returns its depth), and a core reset is a chain-wide
       event.
     - Bench run ``link_errors``: a misframed beat and a beat without credit
       each set their flag; a core reset in mid-traffic followed by a clean
       restart with full credits.
   * - DR-8
     - medium
     - A core event of one cycle between two ``axi_clk`` edges is never seen
       by the register file, and an AXI command bit lasting two core cycles
       acts twice.
     - Sticky flags and counters in the ``clk`` domain read over the timed
       path; AXI commands reach the core as one-cycle pulses; the phase
       offset of ``axi_clk`` is stated and set as source latency.
     - Bench run ``axi``: error events on both phases of ``axi_clk``, and a
       start that must act once.
   * - DR-9
     - high
     - The stall ends at a clock-gate enable: 678 - 20 - 65 (enable setup) -
       75 (gate clock ahead of its flops) - 25 (derate) leaves about 490 ps,
       against a first split of 300 + 230 ps.
     - Stall register at the centre of the tile array; 250 ps from it to the
       tile pin; gates beside the stall pin with their own inverter. The
       stall also selects the tile's memory re-read multiplexer, a path on
       through the tile to the memory, so the tile's constraints give each
       port the top's share and the tile keeps the rest, and the memory
       command's top share is 200 ps (the memory stands beside its tile).
     - Flat timing of the stall path at placement and after routing, against
       its row.
   * - DR-10
     - high
     - Broadcast and result rows of 530 ps left about 40 ps for skew against
       the 120 ps bound, and they run in opposite directions, so moving the
       tile clocks cannot help both.
     - Rows cut to 330 + 120 ps (broadcast) and 120 + 330 ps (result),
       leaving about 120 ps for skew.
     - Flat timing of the broadcast, result and memory paths, and the skew
       across the hierarchy.
   * - DR-11
     - medium
     - A 42 um memory beside a 67 um tile leaves 25 um of the tile's side
       facing a block about 30 um away; the spine stack is shorter than the
       tile rows. Both are channels wider than 12 um.
     - Rows ordered memory, tile, tile, memory, spine, memory, tile, tile,
       memory; the space left beside the spine is fenced top logic.
     - The floorplan check in CI (channel widths, pin sides, macro
       orientation).
   * - DR-12
     - medium
     - ``axi_clk`` as ``clk`` divided by two makes it 10 ns in shift mode,
       not the required 5 ns.
     - In shift mode the divider outside is bypassed and both clocks are
       5 ns clocks on their own pins, with chains per domain.
     - The shift-mode constraints read by ``signoff run --early``, and the
       scan shift simulation through every chain.
   * - R2-1
     - high
     - Two lanes, D = 2: the sample buffer runs empty for 37 cycles while
       totals keep returning. A slot table that stops with the frame starves
       the update; one that runs on puts the broadcast out of phase; and the
       broadcast word read just before the stall is owed again after the
       update has used the port.
     - The table stops with the frame. While the stall is set the update
       takes every port cycle but the last, the restart cycle, in which the
       sequencer re-reads its owed word; every stall lasts at least two
       cycles.
     - Bench run ``long_stall`` (37-cycle starvation with totals returning),
       exact results and no hang.
   * - R2-2
     - high
     - Node 3 leaves reset 20 cycles before node 2 and sends its initial
       credits at once; they reach node 2 while it is still in reset and are
       lost, so the chain hangs.
     - A receiver sends its initial credits at the first start after a core
       reset; every node must be out of reset before any is started.
     - Bench run ``late_neighbour``; the message-level Murphi model, whose
       variant with credits sent at reset end fails.
   * - R2-3
     - high
     - The spare steps of a burst's last bundle need estimates of a later
       bundle that only come with the next burst, so the node stalls before
       ``sample_last``; and the first bundle has no earlier frames in which to
       be loaded.
     - One estimate set a burst, sized by ``C``: bundle 0 is loaded in a
       prologue before the first frame, bundles 1 to ``C - 1`` in the spare
       steps of the first symbol; later symbols reuse it and no estimate work
       runs beyond it.
     - Every bench run: bursts of two or three symbols with one estimate
       set, ending with no further estimates.
   * - R3-1
     - high
     - The top's tree balanced the tiles on their views, which give less
       clock insertion than the tile's netlist with its SPEF, and on
       estimated wires, which price long clock wires high; flat timing put
       the tiles' registers 5 to 35 ps after the top's, and after a retune
       on estimates up to 190 ps before them.
     - Each tile's clock pin has a buffer of its own on the tree; the ECO
       stage brings it to the top's register mean on extracted wires, by
       delay buffers behind it or a higher feed, in two rounds.
     - ``make view-check`` (runs/view_correlation.rst); the ECO stage's
       tile alignment lines and ``make flat-timing`` (runs/closure.rst).
   * - R3-2
     - high
     - ``make flat-timing`` failed only on its own rows, so the whole flat
       design could miss setup (-10.7 ps into the chain) while every row
       passed.
     - Flat timing runs setup and hold at SS and FF in ``func`` and
       ``shift`` and fails on any negative slack of the whole design.
     - ``make flat-timing`` (runs/flat_timing.rst).
   * - R3-3
     - medium
     - The result row used 455 ps of its 330 ps top share and met only
       because the tiles' results left early; a later tile change could
       spend the top's share unseen.
     - The split is 400 ps top and 138 ps tile in both constraints, and the
       top's part is bound by a maximum delay from the tiles' result pins.
     - The finish stage's rows and the flow gate (runs/closure.rst).
   * - R3-4
     - medium
     - ``axi_clk`` was aligned to ``clk`` on estimated wires and came 60 to
       85 ps late once routed; aligned at SS alone it came 37 ps early at
       FF, and hold repair on the crossings cost 300 ps of setup.
     - The ECO stage aligns the follower chain on extracted wires, taking
       the count whose larger offset of the two corners is least.
     - The ECO stage's clock alignment lines; ``make targets``.
   * - R3-5
     - medium
     - Scan chains stitched by location crossed between clock leaves, and
       hold repair put about half of the hold cells on scan hops.
     - Chains are stitched again by clock leaf after the tree; the tile's
       clock gates are ICGx5 LVT.
     - ``make scan-sim-tile scan-sim-top`` (runs/hold_latency.rst).
   * - R3-6
     - medium
     - The flow's sessions hold both corners, and the register that
       ``at_mean_arrival`` picked there lay 28 ps off the slow corner's
       mean, so the flow met port paths that sign-off, one corner at a
       time, found 15 ps short.
     - In a session of two corners the constraints take the register
       nearest the slow corner's mean.
     - The top's whole sign-off run (runs/closure.rst).
   * - R3-7
     - low
     - The bench's stand-ins repeated the last case for the next burst, and
       the back-to-back run stepped round that in the test.
     - Each burst takes its own case in the stream sources and the
       upstream link model.
     - Bench run ``bursts``; three bad inputs each fail it.
   * - R4-1
     - high
     - The finish stage's hold repair put buffers on the stems that the
       inputs ``symbol_ready`` and ``sample_valid`` share between short and
       long paths; port paths get no clock pessimism removal, so the long
       ones lost 50 to 95 ps, and the top missed setup by 39.6 ps at SS
       (first release run, ``0472d8b``).
     - Hold buffers come off every path under the setup margin, an end that
       then misses hold is padded at its own data pin, and up to three
       rounds on extracted wires pad and repair again after routing.
     - The finish stage's report and the top's whole sign-off run
       (runs/closure.rst, Third round; runs/release.rst).
   * - R4-2
     - medium
     - Early tiles' clock buffers hung from the root's first levels over
       wires of 250 to 408 um; the slew at their inputs read up to 365 ps
       against 320 in the top's sign-off (first release run).
     - A buffer more than 150 um from its feed's driver gets a repeater
       halfway in the ECO stage.
     - The sign-off's electrical check of the top (runs/closure.rst, Third
       round; runs/release.rst).
   * - R4-3
     - medium
     - The ports count from one register's clock, and each reading differs:
       sign-off's extraction puts it about 7 ps later than the flow's, so a
       layout that the flow met by +3.9 ps on the paths from
       ``symbol_ready`` read -3.6 ps at sign-off (``7d410f4``); flat timing
       counts from a tile register whose clock shares only two levels with
       the top's, so an output path there gets 45.7 ps less clock
       pessimism removal than in the flow (-25.9 ps against +11.7 ps).
     - The finish stage times each class of port check with a margin of
       its own (7 ps on input setup and output hold, 30 ps on output setup),
       which the constraints take only when a flow stage sets it, and pads
       hold in front of the gate input of a short branch where a buffer at
       the data pin would cost setup.
     - The top's whole sign-off run and ``make flat-timing`` of the release
       run (runs/closure.rst, Third round; runs/release.rst).
   * - R4-4
     - medium
     - ``u_tile_1`` hung behind a leaf buffer of the top's tree whose only
       load was the tile's own buffer, 1 um away (34 ps at SS). The ECO
       stage's second round, which may not climb the tree, left it 23.6 ps
       late, and flat timing of release 1.0 put its registers +26.5 ps
       from the top's mean at SS against the aim of about 10 ps.
     - A late tile sheds such a tree buffer, within 10 um of its own, as it
       sheds a delay buffer.
     - ``make flat-timing`` and ``make targets`` of the release run
       (runs/closure.rst, Fourth round; runs/release.rst).
   * - R5-1
     - high
     - The tree builder took the tiles' clock pins as sinks with their
       views' insertion delay and balanced the top's registers to the
       slowest tile, whose feed ran unbuffered over up to 408 um: the top's
       registers reached ``clk`` at 529.8 ps on average at SS, 78% of the
       period, and a chip must start its tree that much earlier (release
       1.1).
     - The tiles' pins are fed by a planned tree of five SLVT cells on every
       feed; the register tree (SLVT) is padded at its root to meet them,
       and the tile's own tree is SLVT.
     - The sign-off's clock figures and ``make flat-timing`` of release
       1.2's release run (runs/clock_power.rst; runs/release.rst, seventh
       run), and before it of the run of ``460b7b4``.
   * - R5-2
     - medium
     - The ECO stage split the far tiles' feeds, which then came 130 to 223
       ps early, and padded them back with up to seven buffers in series;
       ``axi_clk`` met ``clk`` at SS through a chain of 17 to 21 small
       buffers and came 14.2 ps early at FF (release 1.1).
     - Each tile's own buffer is sized to the mean and the ECO stage adds at
       most two delay buffers; ``axi_clk``'s trunk is of the register tree's
       cells, 60 um apart along the band and back.
     - The ECO stage's log, ``make clock-report`` and ``make targets`` of
       release 1.2's release run (runs/clock_power.rst).
   * - R5-3
     - medium
     - 20,189 of the top's 24,007 registers were enable flip-flops clocked
       on every cycle (35.6 mW), and the top's sequential and clock power
       came to 63.8 mW on the workload (release 1.1).
     - Held groups take their clock through clock gates by the rule of
       ``doc/spec.rst`` (Clock gating), and a project goal holds the top's
       sequential and clock power at 45 mW or less.
     - The sign-off's power check and goal of release 1.2's release run:
       22.0 mW (runs/clock_power.rst).
   * - R5-4
     - medium
     - 2,543 of the top's 3,224 hold cells stood in front of the input
       registers of the streams and links. An input changes at the
       reference register's early clock and the input register captures on
       its own late clock, which share only the root, so at FF the two
       derates and the skew took about 22 ps of the margin, and three of the
       smallest buffers a bit padded it.
     - A shorter tree, and hold repair may take the platform's delay cells,
       one of which pads a bit. Leading the input registers by 20 ps was
       tried and dropped: the registers behind them then missed hold.
     - ``make clock-report`` on release 1.2's release run: 1,697 cells,
       the aim of 1,379 missed (runs/clock_power.rst,
       ``signoff/pending``).
   * - R5-5
     - medium
     - The hand-off constraints sourced a file of the installed sign-off
       command, and their filter of hardened tiles took
       ``is_hierarchical`` as ``false``, which sign-off's timer gives as
       ``0``: the 400 ps bound on the tiles' result pins never applied in
       sign-off.
     - Each mode's hand-off SDC is written resolved on the final layout,
       and the filter takes either value. The bound, which ``sta`` rejects
       at a block's pins, is left out of the hand-off SDC (R5-8).
     - ``make handoff-check`` of release 1.2's release run
       (runs/handoff_sdc.rst).
   * - R5-6
     - low
     - The views' clock-tree arcs carried no derate, so at SS the top's view
       gave ``clk`` 27.4 ps less latency at setup than its netlist.
     - The arcs are scaled by the constraints' early and late derates, and
       the top's views are written through the tile's bare views, so that
       a tile's arc is not scaled twice.
     - ``make view-check`` of release 1.2's release run: the clock rows
       within 0.7 ps (runs/view_correlation.rst).
   * - R5-7
     - low
     - The finish stage's port margins (7 ps input setup, 30 ps output
       setup, 7 ps output hold) were set from two layouts, not derived.
     - Each is compared on the layouts of ``460b7b4`` and release 1.2 with
       what it stands for; two fall short (input setup by 0.2 ps, output
       hold by 18.9 ps), on paths that meet by 38 ps or more.
     - runs/clock_power.rst, Port margins (probes on both layouts).
   * - R5-8
     - medium
     - The bound on the tiles' result pins, given from the pins of a block
       read as a view, started new paths there and cut the clocked ones
       through them: the flow never checked the hold of the 480 paths from
       the tiles' clocks into the chain's result registers, and the hand-off
       SDC, which leaves the bound out, read the top's worst hold 7.5 ps
       lower than the project's constraints (layout of ``460b7b4``). In
       shift mode the bound was the worst setup, and the project's
       constraints read in ``sta`` alone picked another reference register
       than sign-off's timer.
     - The bound takes ``-probe`` and the clocked checks stay. The hand-off
       check reads the project's constraints in OpenROAD, as sign-off does,
       and compares the clocked and port paths; the finish stage takes a
       pin's arrival on each path for the result row.
     - ``make handoff-check`` and the finish stage's rows of the release
       run (runs/handoff_sdc.rst).
   * - DR-13
     - high
     - Gating an input port register removes the enable multiplexer that
       delays its hold path, so the gates add hold cells against the aim of
       1,379; leading the input registers' clock moves the mean that the
       budgets count from.
     - The hold count includes what gating adds; no input register leads
       the mean. The count, 1,697 in release 1.2, misses the aim (``signoff/pending``).
     - Hold cells of release 1.2's release run by ``make clock-report``:
       958 on input paths, 1,697 in all (runs/clock_power.rst).
   * - DR-14
     - medium
     - ``axi_clk``'s registers lie by the west pins and its own tree reaches
       them in about 83 ps; a chain of cells meets a wire-heavy ``clk`` at
       one corner only.
     - ``axi_clk``'s path is built like ``clk``'s, of the same cells over a
       route of like length.
     - Flat timing's ``axi_clk`` offset at SS and FF (``make targets`` of
       release 1.2's release run: -3.5 and -1.1 ps).
   * - DR-15
     - medium
     - Removing all the top's enable flip-flops still leaves the block at
       275.8 mW, so a goal on the block's total measures mostly memories
       and tiles that the gating hardly moves.
     - The goal is on the top's own sequential and clock power; the
       block's total is given as an estimate.
     - The sign-off's goals check of release 1.2's release run (the
       block's 264.0 mW beside it as an estimate).
   * - DR-16
     - high
     - The locked cases and limits were for two lanes. At ``LANES = 3`` the
       locked testbench refuses every case ("is for 2 lanes"), and
       regenerated cases or changed limits fail the lock check.
     - The lock holds the testbench, the reference model and its case
       generator. The cases are regenerated at three lanes by that
       generator, and the limits changed in the same step. Release 1.2
       stays buildable from its commit and was signed off against the
       limits in its own ``signoff/``.
     - The 13 testbench runs (``make ci-bench``: workload 21.22 cycles a
       subcarrier) and the model test that regenerates the cases and
       compares them (``make ci-model``), in CI, and the sign-off's bench
       step in the release run of release 2.0 (runs/release.rst).
   * - DR-17
     - high
     - The broadcast reached the tile pin at 316.5 of its 330 ps at two
       lanes. Three lanes bring 126 trees instead of 94 over a die about 9%
       wider and 12% taller, and on the first global route the broadcast
       read 356.8 ps and the stall 255.9 of 250 ps.
     - The tiles east of the spine take copies of the stall and broadcast
       registers, loaded in the same cycle, so that each register's tree
       reaches one side of the array only (runs/three_lanes.rst).
     - The global route of the trial (240.7 and 231.7 ps, no overflow once
       the operand stage's muxes stood with their registers), the finish
       stage's rows and flat timing's stall and broadcast rows in the
       release run, and the sequencer's unit bench, which compares the
       copies in every cycle.
   * - DR-18
     - medium
     - By the floorplan's own formula the three-lane die is about 399.6 x
       298.1 um (119,100 um2), and 123,300 um2 if the tile comes out 5%
       larger. A goal of 120,000 set from a rough 393 x 295 um would fail a
       legal floorplan.
     - The outline goal is 124,000 um2, a ceiling, and the trial
       floorplan's outline is derived in the record.
     - The floorplan of release 2.0, 397.872 x 298.080 um (118,598 um2,
       runs/three_lanes.rst), the sign-off's goals check and the project's
       floorplan checks in the release run.
   * - DR-19
     - high
     - A throughput goal of 22 lets one stall a frame pass (66 cycles a
       group is 22.00). At three lanes a message is 12 beats and each tile
       needs three cycles on its result port, so the last total of a group
       comes later, while the generator's cases use a 21-cycle chain delay
       and no PHY latency.
     - The goal is 21.34 cycles (64/3 at the testbench's two decimals). The
       specification recomputes the round trip at three lanes for eight
       nodes with four PHY cycles a hop (95-cycle chain delay, a round trip
       of about 166 cycles) and sets ``D = 3`` for that chain; the symbol
       buffer of three groups stays (``doc/spec.rst``, Chain depth).
     - ``make ci-round-trip``, a testbench run of its own on the head of
       that chain: 21.25 cycles a subcarrier at ``D = 3``, and at ``D = 2``
       24.13, which the check fails.
   * - DR-20
     - medium
     - CI's rehearsals took 35 minutes at two lanes against its 30-minute
       aim, and both levels grow by about a third.
     - The steps that need no layout (model, unit, testbench, round trip,
       function) run beside the flow in ``make ci``, which prints the total
       time.
     - The CI rehearsal of release 2.0 on a fresh clone with an empty
       ``HOME``: 12 of 12 steps in 28 min beside the ``--release`` runs,
       and in 25 min alone (runs/release.rst, eighth run).
