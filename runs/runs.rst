Runs
====

Each row is a run that decided something, with its record beside this
file. WNS is the worst setup slack at SS, given with its sign, so a met
clock shows what is left. TNS is at SS too. Hold is the worst hold slack at
FF once the clock tree stands, and at SS with ideal clocks before it.
Overflow is that of the final global route, and DRC the router's count
after detailed routing. Area is the cell area with taps and without fill,
and its share of the core.

========================================  ========  =============  ========  ========  =========  ========  ======  =============
run                                       level     stage reached  WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC     area (um2)
========================================  ========  =============  ========  ========  =========  ========  ======  =============
``aeq_tile_placement``                    aeq_tile  placement      -608.3    -45,103   -7.8                         1,795 (70.5%)
``aeq_tile_budgets``                      aeq_tile  placement      +17.5     0         -9.8                         1,754 (68.9%)
``aeq_tile_route``, without port buffers  aeq_tile  GDS            +23.2     0         +4.6       0         0       1,868 (73.3%)
``aeq_tile_route``, routed on M1          aeq_tile  GDS            +23.6     0         +4.4       0         0 [1]_  1,883 (73.9%)
``aeq_tile_route``                        aeq_tile  GDS            +21.9     0         +5.1       0         0       1,883 (73.9%)
========================================  ========  =============  ========  ========  =========  ========  ======  =============

.. [1] The router found none, but the sign-off deck found two V0.M1.AUX.3
   markers under the router's M1 wires.
