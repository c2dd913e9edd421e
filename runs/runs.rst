Runs
====

Each row is a run that decided something, with its record beside this
file. WNS is the worst setup slack at SS, given with its sign, so a met
clock shows what is left. TNS is at SS too. Hold is the worst hold slack at
FF once the clock tree stands, and at SS with ideal clocks before it.
Overflow is that of the final global route, and DRC the router's count
after detailed routing. Area is the cell area with taps and without fill,
and its share of the core. At the top the macros fill another 45% of the
core.

========================================  ========  =============  ========  ========  =========  ========  ======  =============
run                                       level     stage reached  WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC     area (um2)
========================================  ========  =============  ========  ========  =========  ========  ======  =============
``aeq_tile_placement``                    aeq_tile  placement      -608.3    -45,103   -7.8                         1,795 (70.5%)
``aeq_tile_budgets``                      aeq_tile  placement      +17.5     0         -9.8                         1,754 (68.9%)
``aeq_tile_route``, without port buffers  aeq_tile  GDS            +23.2     0         +4.6       0         0       1,868 (73.3%)
``aeq_tile_route``, routed on M1          aeq_tile  GDS            +23.6     0         +4.4       0         0 [1]_  1,883 (73.9%)
``aeq_tile_route``                        aeq_tile  GDS            +21.9     0         +5.1       0         0       1,883 (73.9%)
``aeq_top_placement``, first run          aeq_top   placement      -158.8    -58,028   -58.3                        19,159 (19.9%)
``aeq_top_placement``                     aeq_top   placement      +2.0      0         +18.3                        18,505 (19.3%)
``aeq_top_route``, memories at the mean   aeq_top   GDS            +10.9     0         +6.8       0         0       19,237 (20.0%)
``aeq_top_route``, memories on the tree   aeq_top   GDS            +4.1      0         +8.0       0         0       19,463 (20.3%)
``aeq_top_route``, flat synthesis         aeq_top   GDS            +13.1     0         +8.3       0         0       19,050 (19.8%)
``aeq_top_route``                         aeq_top   GDS            +1.3      0         +8.4       0         0       18,910 (19.7%)
``closure``, trial of this flow           aeq_top   GDS            +20.2     0         +7.3       0         0       not measured
``release``, first run, top sign-off      aeq_top   GDS            -39.6     -2,689    +7.7       0         0       18,721 (19.5%)
``release``, first run, tile sign-off     aeq_tile  GDS            +28.4     0         +7.7       0         0       1,842 (72.3%)
``closure``, third round, margins trial   aeq_top   GDS            +4.8      0         +10.0      0         0       not measured
``release``, second run, top sign-off     aeq_top   GDS            +5.2      0         -1.4       0         0       18,657 (19.4%)
``release``, 1.0, top sign-off            aeq_top   GDS            +4.8      0         +10.0      0         0       18,676 (19.4%)
``release``, 1.0, tile sign-off           aeq_tile  GDS            +28.4     0         +7.7       0         0       1,842 (72.3%)
``closure``, fourth round, trial          aeq_top   GDS            +5.5      0         +7.3       0         0       not measured
``release``, 1.1, top sign-off            aeq_top   GDS            +5.5      0         +7.3       0         0       18,672 (19.4%)
``release``, 1.1, tile sign-off           aeq_tile  GDS            +28.4     0         +7.7       0         0       1,842 (72.3%)
``clock_power``, t1, ungated RTL          aeq_top   GDS            +18.9     0         +8.6       0         0       not measured
``clock_power``, t2, gated, LVT tree       aeq_top   GDS            +14.8     0         +10.3      0         0       not measured
``clock_power``, t3, SLVT tree             aeq_top   GDS            +18.0     0         +7.6       0         0       not measured
``clock_power``, t6, delay cells           aeq_top   GDS            +16.3     0         +5.7       0         0       not measured
``clock_power``, t7, ECO pads              aeq_top   GDS            +5.7      0         +10.3      0         0       not measured
``clock_power``, t8, ECO pads behind       aeq_top   GDS            +6.2      0         +8.6       0         0       not measured
``release``, 460b7b4, top sign-off        aeq_top   GDS            +10.1     0         +8.5       0         0       16,264 (16.9%)
``release``, 460b7b4, tile sign-off       aeq_tile  GDS            +20.1     0         +7.9       0         0       1,821 (71.5%)
``release``, ef71d2b, top sign-off        aeq_top   GDS            +35.8     0         +7.7       0         0       16,087 (16.7%)
``release``, ef71d2b, tile sign-off       aeq_tile  GDS            +20.1     0         +7.9       0         0       1,821 (71.5%)
``release``, 1.2, top sign-off            aeq_top   GDS            +35.8     0         +7.7       0         0       16,087 (16.7%)
``release``, 1.2, tile sign-off           aeq_tile  GDS            +20.1     0         +7.9       0         0       1,821 (71.5%)
``three_lanes``, first placement          aeq_top   placement      -14.4     -19.6     +18.2                        18,318 (15.6%)
``three_lanes``, first global route       aeq_top   global route   -27.0     -27.0     +7.4       1                 not measured
``three_lanes``, register copies          aeq_top   global route   +17.5     0         +6.2       2                 not measured
``three_lanes``, gates with their loads   aeq_top   detail route   +10.9     0         +5.4       0         0       not measured
``release``, 2.0, top sign-off            aeq_top   GDS            +16.2     0         +9.6       0         0       18,369 (15.7%)
``release``, 2.0, tile sign-off           aeq_tile  GDS            +19.7     0         +5.0       0         0       2,522 (70.9%)
``rtl_mends``, sequencer and AXI reset    aeq_top   GDS            +5.3      0         +10.3      0         0       not measured
``rtl_mends``, local buffer of 52 beats   aeq_top   global route   +5.9      0         +7.8       2                 not measured
``rtl_mends``, return buffer of 24 beats  aeq_top   GDS            +5.3      0         +10.1      0         0       not measured
``release``, 2.1, top sign-off            aeq_top   GDS            +16.4     0         +9.7       0         0       21,507 (18.4%)
``release``, 2.1, tile sign-off           aeq_tile  GDS            +19.7     0         +5.0       0         0       2,522 (70.9%)
========================================  ========  =============  ========  ========  =========  ========  ======  =============

.. [1] The router found none, but the sign-off deck found two V0.M1.AUX.3
   markers under the router's M1 wires.

The last two top rows take their area from the sign-off runs' cell area
figure (``aeq_top_signoff.rst``), which was not checked against the other
rows' count with taps. The last row is the
signed-off layout; its sign-off run read +6.4 ps of setup and +8.3 ps of
hold. The ``closure`` row is a trial of the flow after it, with no
sign-off run. The ``release`` rows are the whole sign-off runs of the
release runs (``release.rst``), with the sign-off's cell area over the
core area; the third, release 1.0, the fourth, release 1.1, the seventh,
release 1.2, the eighth, release 2.0, and the ninth, release 2.1, signed
both levels off. The third- and fourth-round trial rows give
sign-off's slack check on the layouts that the third and the fourth
release run then rebuilt byte for byte (``closure.rst``). The ``rtl_mends`` rows
give the finish stage's own figures of the trials of release 2.1's RTL, the
second after repair at global route, where it stopped. Records without a row of their own: ``aeq_top_signoff`` (the top's
whole sign-off runs), ``flat_timing``, ``view_correlation``,
``equivalence``, ``mutants``, ``scan_shift``, ``xcheck``, ``rtl_timing``
and ``lanes``.
