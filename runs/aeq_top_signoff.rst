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
