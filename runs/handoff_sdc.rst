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
project's constraints give in the same session within 1 ps. (Since
``3ddcbf6`` the project's side is read in OpenROAD and the clocked paths
are compared; see "The 7.5 ps of hold, and the shift mode" below.) Figures
in ps, project and hand-off:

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

The hold path that the hand-off SDC times lower was found afterwards
(below).

The 7.5 ps of hold, and the shift mode
--------------------------------------

Read on the same layout with ``report_checks -path_delay min`` under each
SDC, the hand-off SDC's worst hold was ``u_tile_0`` to
``u_chain/result_q_beat[0][2]`` (21.72 ps), a path that the project's
constraints did not time at all (``No paths found``). The bound on the
tiles' result pins, given ``-from`` the pins of a block read as a view,
makes the timer start new paths there and cut the clocked ones through
them, hold checks included. So the flow's sessions never checked the hold
of the 480 paths from the tiles' clocks into the chain's result registers,
and neither did sign-off, which times the top with the tiles' views and,
since the filter takes either value, applies the bound too (its setup
report of that run lists the bound's paths in the group ``path delay``).
Flat timing, where the tiles are modules and the bound does not stand,
did check them (flat hold at FF +3.9 ps over the whole design in that
run). With ``-probe`` (commit ``1e488fd``) the bound stands as before and
the clocked paths stay: in ``sta`` on that layout the bound still gave
378.4 ps of slack to the same register, the clocked setup 479.0 ps and the
hold 21.72 ps, now under both SDCs, and OpenROAD gave both kinds of path
through the pins in a session on the layout of ``1e488fd``. That sign-off's
own timer now checks their hold was not read from its reports, which list
only the worst paths; it reads the same constraints in OpenROAD.

The top's shift SDC, written again by the current script on that layout,
then failed in two ways. Its worst setup under the project's constraints
was the bound's (63.9 ps, ``u_chain/descriptor_count[1]``), which the
hand-off SDC leaves out (106.3 ps). And output setup differed by 1.005 ps:
read in ``sta`` alone, the project's constraints picked
``u_update/g_arith[2].u_arith.g_part[1].rounded[34]`` as the reference
register, while OpenROAD, in which sign-off reads them and the hand-off SDC
is written, picked ``u_update/g_arith[1].u_arith.g_part[1].clamped[3]``;
both timers gave each of the two registers the same arrivals (358.06 and
310.51 ps late and early for the second), so the sets of sinks whose mean
they take differ. Commit ``3ddcbf6`` reads the project's constraints in
OpenROAD, as sign-off does, and the hand-off SDC in ``sta`` alone, as
before; the compared figures are those of the clocked paths and of the
port paths, and the worst over all paths, with the bound, is shown beside
them and not compared. On the 460b7b4 layout all four checks then agreed
to 0.000 ps:

==========  =====  ============  ============  ==========  ============  ============  ==========
level       mode   setup         input setup   output      hold          input hold    output
                                               setup                                   hold
==========  =====  ============  ============  ==========  ============  ============  ==========
aeq_tile    func   16.510        35.401        19.742      28.571        53.222        71.739
aeq_tile    shift  4384.737      4384.737      4384.737    12.227        12.227        96.357
aeq_top     func   10.608        10.608        96.207      21.720        48.403        100.597
aeq_top     shift  106.251       106.251       2017.341    30.542        53.936        102.037
==========  =====  ============  ============  ==========  ============  ============  ==========

The worst of all paths differed only at the top in shift mode (project
63.918 ps with the bound, hand-off 106.251 ps). A copy of the tile's func
SDC with 360 ps in place of 330 ps on ``rst_n`` failed the new check
(setup -11.1 ps, input setup -30.0 ps).

The bound stays out of the hand-off SDC: it is the top's own share of the
result row, a budget for the layout inside the macro, and the clocked
checks through the same pins, which a chip team's timer makes, stay in
it.

Release 1.2
-----------

The ``handoff-check`` step of release 1.2's release run (``release.rst``,
seventh run, commit ``3e423c7``) read the four hand-off SDCs that its
``make handoff`` wrote, each alone in ``sta``, and the project's
constraints in OpenROAD, on the final layouts. Every compared figure was
equal, in ps:

==========  =====  ============  ============  ==========  ============  ============  ==========
level       mode   setup         input setup   output      hold          input hold    output
                                               setup                                   hold
==========  =====  ============  ============  ==========  ============  ============  ==========
aeq_tile    func   16.510        35.401        19.742      28.571        53.222        71.739
aeq_tile    shift  4384.737      4384.737      4384.737    12.227        12.227        96.357
aeq_top     func   32.409        38.680        95.877      20.711        46.391        100.581
aeq_top     shift  175.554       175.554       2025.948    30.917        51.750        106.797
==========  =====  ============  ============  ==========  ============  ============  ==========

The worst of all paths differed only at the top in shift mode, where the
project's constraints read the result bound at 65.141 ps and the hand-off
SDC, without it, 175.554 ps. The top's worst hold in ``func``, 20.711 ps,
is the clocked path from ``u_tile_0/result_data[3]`` into
``u_chain/result_q_beat[0][3]``, which the bound had hidden before
``1e488fd``. The step's own summary then read ``hand-off SDC check:
PASS``; in the sixth run (``ef71d2b``) the same four checks passed and the
summary failed on a blank list (``release.rst``).
