Scan shift simulation
=====================

``make scan-sim-tile`` traces every scan chain of the tile's latest stitched
netlist and shifts a pattern through all of them at once in the simulator,
at 5 ns with ``scan_en`` high and every other input random in each cycle.
The cells are the platform's Verilog models with timing off
(``-nospecify``), in four states, with a copy for each threshold. The trace
starts at each ``scan_in`` bit and follows SI pins through buffers and
inverters to a ``scan_out`` bit. It fails where a chain forks, ends
elsewhere or loops, and where a scan flip-flop is on no chain. Because the
SDFH flip-flops have only QN, each stage inverts, so the expected output is
the input of ``length`` cycles earlier, inverted where the stages and
inverters of the chain add up to an odd count.

Until a chain is full its output must still be x, since the flip-flops start
unknown, so a chain shorter than the trace shows at once. From then on every
bit must come out as sent.

Results
-------

=============================================  ======  ===================  ======
netlist                                        chains  lengths              result
=============================================  ======  ===================  ======
``build/aeq_tile/4_place.v``                   2       1,072 and 1,073      PASS
``build/aeq_tile/8_finish.v`` (routed)         2       1,072 and 1,073      PASS
copy of ``8_finish.v``, one SI tied low        2       chain 0 broken       FAIL
copy of ``8_finish.v``, one SE tied low        2       1,072 and 1,073      FAIL
``build/aeq_top/4_place.v`` with its tiles     30      see below            PASS
=============================================  ======  ===================  ======

The lengths agree with those that the stitch reported at placement. The
first chain holds an even count and comes out true, the second an odd count
and comes out inverted. Each run of the tile takes under a second and checks
2,402 samples.

The copy with an open chain (the SI of ``g_entry[5].value_q[27]`` tied low)
stops at the trace, which names the flip-flop before the break::

    scan chains of aeq_tile: aeq_tile: after command_previous_q[71]$_DFF_P_ the chain reaches no scan input or scan output
    scan shift of aeq_tile: FAIL, chains not traced

In the copy where ``g_lane[1].u_lane.product_q[0][20]`` has SE tied low, the
chains trace as before, but that flip-flop loads its D input, and the
simulation sees it::

    chain 1: x at cycle 1072, expected 0
    SCAN SHIFT FAIL: 129 of 2402 samples wrong
    scan shift of aeq_tile: FAIL (exit 1, log build/checks/demo-scan-enable/scan-aeq_tile/simulation.log)

At the top the trace goes through the tile instances into the tile's own
netlist. All 30 chains pass: 24 tile chains of 1,072 and 1,073, the five
core chains of 4,728 or 4,729 flip-flops, and the AXI chain of 93. The run
checks 145,710 samples in 7 seconds. On the first try ``build/aeq_top`` held
no placed netlist yet, and the target failed, as it should. A placed top
from a trial build (with a stand-in chain interface) passed the same way
before the project's own top was placed.

Not checked
-----------

The shift runs without delays, so it says nothing of hold on the chains,
which timing covers in the shift mode. Capture (a pulse with ``scan_en``
low) is not simulated.
