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
