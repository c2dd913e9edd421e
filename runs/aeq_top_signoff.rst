Top sign-off runs
=================

Whole runs of ``signoff run signoff/aeq_top.toml`` on the routed top.

First run
---------

Every check that reads the final netlist (rtl, structure, crossings, equiv,
power, ir) stopped at the same line:

::

    ERROR rtl  yosys exited with 1: final.v:580880: ERROR: Failed to detect width
               for identifier \bcast_ctrl_0_tree_west

The planned stall and broadcast trees named each buffer after the net it
drives, and a Verilog netlist may not hold a cell and a net of one name.
LVS failed too:

::

    FAIL  lvs  12 cells differ between the GDS and the database: u_tile_1
               (aeq_tile) is not at its place in the GDS, ...

The six mirrored tiles stood one width off their places. The GDS merge was
given the tile's LEF by a relative path, which it looked up from the DEF's
folder; without the LEF the tile became an empty cell of no size, and a
mirrored cell of no size is placed at its origin rather than its outline.
The tree buffers now carry a ``_buffer`` suffix and the merge takes full
LEF paths. The run was stopped once these two were found.

Second run
----------

LVS passed (7 of 7), and so did lock, size, placement, design, grid,
coverage and bench. The netlist checks stopped again, on 14 late clock-sink
buffers named like their nets (``late_sink_1`` to ``late_sink_14``). A scan
of that netlist for any name used by both a cell and a net found only these
14. Their nets now end in ``_clock``, and the clock followers' buffers and
nets get suffixes of their own. The run was stopped to rebuild the layout.

Third run
---------

On the rebuilt layout 24 checks passed, among them LVS, DRC, gate
simulation, equivalence, rtl, power (196.2 mW) and IR drop, clocks, sdc,
constrained and mutants. Six failed:

::

    FAIL  slack        setup/func/SS: -0.065299 ns (at least 0),
                       u_sequencer.stall$_DFF_P_/QN to u_tile_mem_11.u_macro/wd_in[34];
                       517 of 51093 endpoints miss, by 9.555 ns in all
    FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: symbol_ready
    FAIL  structure    unread_input: 26 unread inputs not listed (AXI address bits [1:0], data bits)
    FAIL  crossings    rst_n and axi_rst_n into their synchronizers, with no [[crossing]] entry
    FAIL  levels       aeq_tile: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for aeq_top

The unread inputs are listed under ``[[allow]]`` with their reason and the
resets under ``[[crossing]]``; a run of those two checks alone then passed
(structure 7 of 7, crossings 4 of 4). The slack miss runs from the stall
register through the tile's memory re-read multiplexer, timed with the
tile's Liberty view; the flat run with the tile's own netlist and
parasitics reads +47.7 ps on the same path, so the view is more pessimistic
than the tile itself, which has not been looked into. The other three stand
in ``signoff/pending``.

Fourth run
----------

The fourth run was made on a layout built from the flat synthesis, with
the tile memories clocked from their tiles' clock nets, the extraction
counting the vias and the port buffers put back (``aeq_top_route.rst``).
Every check of the layout passed: slack (+16.4 ps setup, +8.3 ps hold),
electrical, DRC, LVS, routing, corners, clocks, rtl and equivalence among
them. Slack and electrical failed only because their rows in
``signoff/pending`` no longer matched a failure, and levels and record for
the same reason. Four checks could not run, because a bench run then being
written reached into the DUT by hierarchical names, which the gate-level
builds do not have::

    ERROR mutants      the bench does not build: %Error: tb/aeq_tb.sv:1279:15: Can't find definition of 'bcast_data' in dotted variable/method: 'dut.bcast_data'

That run was rewritten to keep to the DUT's ports, the rows were taken
out of ``signoff/pending``, and the top was rebuilt from the synthesis
that keeps its units before the next run.

Fifth run
---------

The fifth run was made on the final layout, built from the synthesis that
keeps the top's four units (``aeq_top_route.rst``), after a whole run of
the tile on its own final GDS had passed again (26 checks). All 29
applicable checks passed::

    SIGNOFF PASS aeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ======================================
figure                      value
==========================  ======================================
setup at SS, func           +6.4 ps, from ``reduce_in_valid`` to
                            the chain's ``reduce_in_beat_q``
hold at FF, func            +8.3 ps, at a scan input of the
                            register file
power at TT                 309.9 mW, the twelve tiles at 9.55 mW
                            each from the tile's run
static IR drop              VDD 1.17%, VSS 1.14% (2% allowed)
synthesized cells           90,162
cell area                   18,910 um2 of a 96,082 um2 core
==========================  ======================================

The figures went to ``runs/signoff.csv`` with ``--record``. The third run's
196.2 mW left the tiles out, because the tile's own run did not then match
its GDS. The rtl check compared 555 of 75,665 points, in the update's
multipliers, by 20,000 random cycles rather than by proof; the project's
own proof covers them (``equivalence.rst``). DRC ran on 200 of the die's
999 windows, and 93,437 markers in 13 rules that stock blocks also break
were not judged.

After the fifth run the top's constraints gained the switch that leaves the
input drivers out of the hand-off views. The flow, rerun with them, gave the
same DEF, GDS and netlist, and a sixth whole run on that build passed the
same 29 checks with the same figures (34 minutes on 8 jobs).
