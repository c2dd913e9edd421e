Setting the lane count
======================

The tile's size is set by ``LANES``. Synthesis of the tile alone
(``make synth-count LANES=n``, slow corner, before the scan swap) gave:

=====  ======  =========
LANES  cells   registers
=====  ======  =========
1      5,898   1,464
2      10,266  2,145
3      14,152  2,826
=====  ======  =========

Three lanes come nearest the planned 22,000 cells a tile, so the design was
first set to three lanes, and every bench run passed there bit-exact. The
update then needed a third operand slot to keep up with three subcarriers a
frame (workload 30.06 cycles a subcarrier before, 21.22 after).

At three lanes, though, the top level no longer fits its size bar. Synthesis
of ``aeq_top`` with the tiles as black boxes gave 109,929 cells (27,513
registers), and the sign-off's size check read 109,420 cells, buffers and
ties aside, against at most 105,000 (1.5 times the 70,000 of the limits):

::

    FAIL  size  0 of 2 items passed
          fail cells: 1.0942e+05 cells (at most 1.05e+05), buffers and ties aside; 70000 planned

Most of the top is the flip-flop storage of the update (about 55,000 cells
at three lanes, 13,600 registers) and the chain interface's link and local
buffers (about 35,000 cells, 9,200 registers). The specification allows the
sizing parameter to go below its planned range when the levels do not fit,
so ``LANES`` is 2: the top then synthesizes to 86,458 cells (22,402
registers) before the update's third slot, and every figure in the tables
of runs.rst is at two lanes unless it says otherwise.

At two lanes the workload runs at exactly 32.00 cycles a subcarrier
(``tests/run_bench.sh``), the locked goal's bound, because no frame stalls
in steady state.

Three lanes
-----------

Release 1.2's clock gates took the top from 90,700 to 62,888 synthesized
cells at two lanes, so the same rule now gives three lanes: the top at
three lanes fits within the sign-off's capacity of about 110,000 cells a
level, and three lanes come nearest the planned size of about 300,000
placed cells in all. From release 2.0 ``LANES`` is 3. Synthesis at the
slow corner, before the scan swap, in the flow's synthesis step
(``make tile-synth top-synth``):

=========  ======================  ========  =========
level      commit                  cells     registers
=========  ======================  ========  =========
aeq_tile   ``e1337e2``             13,809    2,826
aeq_top    ``e1337e2``             73,184    28,023
aeq_top    ``bca313b``             74,185    28,024
aeq_top    ``e51ee22``             75,429    28,151
=========  ======================  ========  =========

The top grew by the thermometer code of the chain's descriptor count
(``bca313b``) and by the copies of the stall and broadcast registers for
the tiles east of the spine (``e51ee22``), both from the trial layouts in
``three_lanes.rst``. At three lanes a frame carries three subcarriers,
21.33 cycles each, and the workload runs at 21.22 cycles a subcarrier
(``tests/run_bench.sh``).

Placed, in the release run of release 2.0 (``release.rst``, eighth run,
commit ``a9dcf21``), a tile holds 15,279 cells and the top 98,809, taps and
fill aside, so the block places 12 x 15,279 + 98,809 = 282,157 cells, 94%
of the planned 300,000 (release 1.2 placed 222,716 at two lanes). The
sign-off counted 13,809 and 75,403 synthesized cells.
