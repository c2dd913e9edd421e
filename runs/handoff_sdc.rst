Hand-off constraints
====================

The constraints of both levels find the register at the mean clock arrival
with a procedure of the installed sign-off command, so a chip team's timer
cannot read them alone. ``make handoff`` now writes, for each level and each
mode of ``signoff/LEVEL.toml``, a plain SDC in ``build/LEVEL/abstract/``
(``aeq_tile_func.sdc``, ``aeq_tile_shift.sdc``, ``aeq_top_func.sdc`` and
``aeq_top_shift.sdc``). ``flow/handoff_sdc.tcl`` reads the final netlist
with ``8_finish.spef`` and the slow corner's libraries, reads the
constraints as sign-off does and writes what they resolved with
``write_sdc``. Every port budget then counts from a named register clock
pin (``-reference_pin``), which follows the corner that the reader loads.

Two things in the constraints needed care. The top's ``axi_clk`` is a
clock generated on its own input port, and OpenSTA warns on every read that
no path joins it to ``clk``. It is written as a clock with the generated
waveform (period 1356 ps, edges at 0 and 678 ps). The top's bound on the
tiles' result pins selects the tiles with ``is_hierarchical == false``. In
OpenSTA that property reads ``0``, so sign-off and ``sta`` find no tile and
the bound never stands, while the router's sessions find all twelve. A
hand-off SDC written by the router carried the bound, and ``sta`` warned on
each of its 492 pins:

::

    Warning 1554: ... line 2432, 'u_tile_0/result_valid' is not a valid start point.

The hand-off SDC is therefore written by OpenROAD and follows sign-off.
The filter has since been changed to take either value. That did not make
the bound stand in sign-off: in the release run of ``460b7b4`` (below) the
bound reached the hand-off SDC, and ``sta`` rejected it at each of the 492
pins, because at a block taken as a view those pins are no start points.
The bound therefore holds in the flow's sessions alone.

Check
-----

``make handoff-check`` reads each hand-off SDC alone in ``sta`` with the
final netlist, its SPEF and the slow corner's libraries. The figures below
are of the release 1.1 layout (commit ``98c2cd8``), with the tile's views
written again with derated clock arcs, on 2026-12-25. Nothing may be
printed as a warning or error from the read on, and the worst setup and
hold slack, of the block and of its port paths, must equal what the
project's constraints give in the same session within 1 ps. Figures in ps,
project and hand-off:

==========  =====  ============  ============  ==========  ============  ============  ==========
level       mode   setup         input setup   output      hold          input hold    output
                                               setup                                   hold
==========  =====  ============  ============  ==========  ============  ============  ==========
aeq_tile    func   26.597        26.597        31.211      27.060        43.162        72.279
            same   26.597        26.597        31.211      27.060        43.162        72.279
aeq_tile    shift  4393.060      4393.060      4393.060    3.258         3.258         85.843
            same   4393.060      4393.060      4393.060    3.258         3.258         85.843
aeq_top     func   4.015         8.584         57.480      26.717        26.717        100.065
            same   4.015         8.200         57.864      26.607        26.607        100.175
aeq_top     shift  112.839       112.839       1963.534    26.505        26.505        100.277
            same   112.839       112.839       1963.622    26.702        26.702        100.080
==========  =====  ============  ============  ==========  ============  ============  ==========

The top's small differences come from the reference register. OpenROAD's
session picked ``u_chain/local_bank[0][492]$_DFFE_PP_/CLK`` for ``clk``,
and ``sta`` reading the constraints picked another register near the mean.

A damaged copy of ``aeq_tile_func.sdc`` with 360 ps in place of 330 ps on
``rst_n`` failed:

::

    setup              26.597     -3.403  -30.000  FAIL
    input_setup        26.597     -3.404  -30.001  FAIL
    hand-off SDC of aeq_tile, func: FAIL, slack differs or is missing

A copy whose reference pin names a register that does not exist stopped
the session with ``Warning 363 ... not found`` and failed.

Not checked
-----------

Only the slow corner was compared. The top's layout in the build folder
predates the derated tile views (``view_correlation.rst``), and its figures
are of that layout with the new tile view at SS.

The release run of 460b7b4
--------------------------

In the fifth release run (``release.rst``) the tile's SDCs passed in both
modes, and the top's failed with 492 warnings each, those of the bound on
the tiles' result pins. Commit ``4ee8111`` leaves that bound out of the
hand-off SDC. With it, ``make handoff-check-aeq_top-func`` on that run's
layout read the SDC without a warning, and setup and the port paths
matched within 0.6 ps, but the worst hold differed:

::

      figure            project   hand-off     diff  verdict
      setup              11.180     10.608   -0.572  within
      hold               29.182     21.720   -7.462  FAIL
      input_hold         48.403     48.403   +0.000  within
      output_hold       100.265    100.597   +0.332  within

The hold path that the hand-off SDC times lower was not found; the check
stays failed and is listed as open.
