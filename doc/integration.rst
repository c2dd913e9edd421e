Integration notes
=================

These notes are for placing the Aletheia-EQ macro on a chip and joining
several of them into a chain.

Clocks
------

``clk`` is the 678 ps core clock. ``axi_clk`` must be ``clk`` divided by two,
made outside the block so that its rising edges fall on every other rising
edge of ``clk``, with the two pins within 50 ps of each other. The block has
no synchronizer between the domains: every path between them is timed in one
core cycle, so a free-running or unrelated AXI clock will not work.

In scan shift mode the divider must be bypassed, and both pins then take
their own 5 ns clocks. ``scan_en`` high selects shift; it also opens every
clock gate.

Resets
------

Both resets are active low and may be asserted at any time; each is released
inside the block through its own two-flop synchronizer. Hold ``rst_n`` low for
at least 16 ``clk`` cycles and ``axi_rst_n`` for at least 8 ``axi_clk``
cycles, with the clocks running.

An AXI reset alone only resets the register interface and the software copy
of ``CONFIG``; a burst in progress continues with the settings it was started
with.

A core reset clears the node's place in the message order of its chain and
its link credits. Every node of a chain must therefore be reset together.
Starting follows the rule below.

Building a chain
----------------

1. Wire ``reduce_out`` of node ``i`` to ``reduce_in`` of node ``i + 1``, and
   ``return_out`` of node ``i + 1`` to ``return_in`` of node ``i``, including
   the credit wires in the other direction. Up to four cycles of PHY latency a
   hop are allowed each way.
2. Reset every node, and release every reset.
3. Write ``CONFIG`` on each node: the role (node 0 head, the last node tail,
   the others middle; a chain of one node is single), the same ``D`` and the
   same ``C`` everywhere.
4. Start every node (``CONTROL.start``). A receiver sends its 16 initial
   credits only at its first start after a reset, so that no credit reaches a
   neighbour that is still in reset. Start no node before every node is out
   of reset.
5. For each burst, deliver the estimate set (``48 C`` beats) and the samples
   of whole symbols to every node, ending with ``sample_last`` on the same
   subcarrier everywhere. Each node returns to idle after its last symbol has
   left; start every node again for the next burst. ``D`` and ``C`` may be
   changed between bursts without a reset, on every node together.

Choosing ``D``
~~~~~~~~~~~~~~

``D`` frames of 64 cycles must cover one round trip of a message: from the end
of a step in the slowest node, along the reduce link to the tail, back along
the return link, and through the update. With eight nodes and four cycles of
PHY latency a hop each way this is about 120 cycles, which ``D = 2`` (128
cycles) just covers. A longer round trip costs throughput (the nodes stall),
never correctness. At ``D`` above 2 the symbol buffer of three groups also
limits the groups in flight, so keep ``D = 2`` unless the chain needs more.

Errors
------

``ERRORS`` holds five sticky flags: a beat received with no buffer space on
either link (the beat is dropped), a framing bit that disagrees with the
node's own schedule on either link (the beat is used), and ``sample_last`` on
a beat that does not end a symbol (ignored). Any of the link flags means that
the chain lost its common order: reset and restart the whole chain.

Views
-----

``make handoff`` builds the macro's views beside its GDS: the abstract LEF,
Liberty timing models at SS, TT and FF, the netlist, and SPEF at each
corner, in ``build/aeq_top/abstract/``, and the constraints in
``constraints/aeq_top.sdc`` (``SIGNOFF_MODE`` selects ``func`` or
``shift``). Each Liberty view is written in a session of its own and from
the constraints without input drivers, so that no arc counts the driver of
the clock. The port budgets in the constraints count from the mean clock
arrival at the macro's registers, which is about 460 ps after the ``clk``
pin at SS on the signed-off layout; the chip's clock tree should meet the
macro's pin that much earlier than it meets registers next to the macro.
