The top's clock, clock gating and power
=======================================

Release 1.1 met every limit, but its top clocked a chip's worth of latency
and power into the block. The top's registers reached ``clk`` 529.8 ps after
the pin on average at SS (78% of the period), the tree had 1,120 buffers in
12 to 15 levels and 32.7 mm of wire, and 20,189 of the top's 24,007
registers were enable flip-flops clocked on every cycle. This record
follows the release 1.2 work from that layout to the planned tree, the
clock gates and what they cost and saved. The trials were made with
``make top-finish`` in scratch clones of the project with build folders of
their own, each seeded with the stages that its change did not touch (the
keys of those stages renewed by hand); the figures name the trial.

Before: release 1.1
-------------------

``make clock-report CLOCK_REPORT_BUILD=<release 1.1 build>`` on the layout
and sign-off folder of release 1.1 (commit ``98c2cd8``, the fourth run in
``release.rst``). Latency is flat timing's late arrival with derates, the
top on sign-off's extraction and each tile on its own SPEF. The tree builder
took the tiles' clock pins as sinks with their views' insertion delay, so
it balanced the top's registers to the slowest tile feed. The far tiles
hung on unbuffered feeds, such as ``late_sink_12`` on the root's net over
408 um, the ECO stage split those feeds and padded the tiles back with up
to seven buffers, and ``axi_clk`` followed through 19 small buffers at its
pin.

::

    SS: 49652 registers (23912 in the band, 25740 in the tiles), mean 567.5 ps, root clkbuf_0_clk, 10 shared buffers
    group      registers  trunk min  trunk max   feed  tree min  tree mean  tree max  total min  total mean  total max
    band           23912      265.6      361.6      -     197.1      253.1     304.1      556.1       567.2      597.8
    u_tile_7        2145       23.9       23.9  353.3     171.7      179.2     184.6      554.8       562.3      567.7
    u_tile_10       2145      361.6      361.6   28.9     166.3      173.9     179.3      562.8       570.3      575.7

    clk: 1120 buffers, 3 clock gates, 23938 sinks
    registers          23912          12          15
    tile clock pins       12           7          10

    registers  count     mW  uW each
    gated        862   1.82     2.12
    enable     19997  35.29     1.76
    plain       3148   7.25     2.30

    ends at               cells     mW
    input port registers   2543  0.440
    internal                679  0.045
    all                    3224  0.485

Probes of the tree
------------------

The first probes built the tree alone on release 1.1's placement and read
the arrivals on estimated wires (``clock_tree_synthesis`` as the tree stage
calls it, then ``estimate_parasitics -placement``):

=========================================  ==================  ===========
tree                                       registers' mean     tile pins
=========================================  ==================  ===========
as in release 1.1, tiles on the tree       505.0 ps            315 to 326
the same, at most 60 um between buffers    479.5 ps            299 to 311
tiles off the tree                         330.4 ps            -
tiles off, BUFx16f and BUFx24 as well      392.1 ps            -
=========================================  ==================  ===========

A chain of four BUFx12f from the pin to the farthest tile pin (``u_tile_11``,
about 480 um away) took 209 ps in LVT and 182 ps in SLVT on the same
estimates. With the tile's own 172 ps, no LVT feed could reach the far
tiles by 380 ps, which set the plan: the tiles' feeds of our own in SLVT,
and the register tree padded to meet them.

Trials of the plan
------------------

=====  ==============================================  =============================================
trial  change                                          result
=====  ==============================================  =============================================
e1     the plan on release 1.1's placement, one        tile pins 237 to 273 ps estimated and 204 to
       buffer for each row at the west spine channel   228 ps routed; registers 406 ps estimated,
                                                       363 ps routed, with four pads
e2     a buffer for each side of the spine in each     tile pins 207.6 to 225.4 ps routed
       row, in that side's spine channel
e2     the ECO stage of release 1.1 on e2              failed: late tiles climbed their tree a level
                                                       at a time up to the clock port, and the feeds
                                                       came up to 2.6 ns late; the ECO stage now only
                                                       sheds, adds (two at most) and sizes buffers
tile   the tile's tree of SLVT buffers                 147 to 158 ps against 175 to 182 ps; the
                                                       tile's finish stage +4.1 ps setup (was +6.5)
t1     release 1.1's RTL on the plan, SLVT tile,       the ECO stage stopped (ODB-0370): hold
       derated views                                   recovery took out a hold buffer in front of a
                                                       reset tree's root, which is held with
                                                       dont_touch; such buffers now stay
t1     again                                           finish +18.9 / +8.6 ps; flat registers 336.4
                                                       to 377.7 ps at SS; tiles -6.0 to +4.8 ps at SS,
                                                       +12.3 to +28.6 ps at FF; 1,131 hold cells
t2     the gated RTL without the bank gates, LVT       1,574 tree buffers, 76.4 mm, 9 to 12 levels,
       register tree                                   395 to 413 ps estimated; flat registers 356.7
                                                       to 404.0 ps; tiles -7.8 to -3.3 ps at SS,
                                                       +1.7 to +9.2 ps at FF; 2,979 hold cells;
                                                       sign-off's power check 20.4 mW sequential,
                                                       10.9 mW clock
t3     SLVT register tree, 45 ps leaf slew             1,377 tree buffers, 9 to 11 levels, 302 to
                                                       326 ps estimated; flat registers 338.3 to
                                                       392.3 ps; tiles -9.6 to +1.9 ps at SS, -2.6
                                                       to +12.3 ps at FF; axi_clk +0.1 / +8.3 ps;
                                                       2,046 hold cells; finish +18.0 / +7.6 ps
t4     the registers fed straight from the stream      4,003 hold cells: the paths from those
       and link inputs lead the mean by 20 ps          registers into the buffers behind them lost
                                                       the 20 ps; dropped
t5     the bank gates, from synthesis, with t4's lead  2,220 hold cells
t6     t5 without the lead, the delay cells free for   1,092 hold buffers from the tree stage's
       every repair                                    repair against 2,412 in t3, 1,091 hold cells
                                                       in the end; flat registers 336.5 to 369.1 ps
                                                       at SS, 218.5 to 241.8 ps at FF; tiles -6.0 to
                                                       -0.2 ps at SS, -2.4 to +9.3 ps at FF;
                                                       axi_clk -1.4 / +5.9 ps; flat setup +11.2 ps
                                                       at SS, hold +5.7 ps at FF; the registers'
                                                       cells 14.8 mW and the clock buffers 7.4 mW
                                                       by sign-off's power table
t6     sign-off's electrical check                     failed: the tiles' 48 tied inputs hung on two
                                                       tie cells at the top of the die, unbuffered,
                                                       0.391 ns of slew at ``u_tile_3`` against
                                                       0.32. Slew repair had buffered them in t3,
                                                       on t2's placement, and no longer did on the
                                                       bank gates' placement, with or without the
                                                       delay cells. The delay cells are now free for
                                                       hold repair alone, and the placement stage
                                                       gives each block's tied pins a tie cell
                                                       beside the block
r1     a release run of ``287db46``                    stopped after flat timing: the routed
                                                       register tree came 27 to 42 ps ahead of the
                                                       tiles, whose own buffers were at their
                                                       largest, and flat setup missed by 2.1 ps at
                                                       ``symbol_ready``; 1,781 hold cells. The
                                                       builder had left a 300 um trunk unbuffered,
                                                       142 ps by the estimates and far less routed
t7     the ECO stage pads the register tree's root     three pads, tiles -5.4 to +2.5 ps from their
       on r1's routed top                              aim by the stage's timer; flat -10.4 to -2.5
                                                       ps at SS and -18.6 to -7.3 ps at FF, and flat
                                                       hold missed by 6.9 ps on 15 result paths
                                                       from the tiles into the chain
t8     a pad stays only while the tiles stay behind    two pads; flat tiles -7.6 to +7.7 ps at SS,
       the registers' mean, on r1's routed top         -15.0 to +3.9 ps at FF; flat setup +10.0 ps
                                                       at SS, hold +3.9 ps at FF; 1,768 hold cells
=====  ==============================================  =============================================

The gated RTL first built a deeper tree. Behind 185 clock gates whose
groups spread over the band, the builder made 9 to 12 levels and 76 mm of
wire (t2) where the ungated netlist had 785 buffers and 28.7 mm (t1). The
gated branches are idle most of the time, so the clock's power still fell
(t2). SLVT buffers took 90 ps off the register tree (t3), and a leaf slew
of 45 ps 200 buffers.

After: the release runs of 460b7b4 and of release 1.2
-----------------------------------------------------

The release run of commit ``460b7b4`` (``release.rst``, fifth run) and
that of release 1.2, commit ``3e423c7`` (seventh run), each read with
``make clock-report`` on its build folder, against release 1.1. The run of
``460b7b4`` is not signed off: the top's sign-off failed its RTL check,
and the hand-off SDC check failed (``release.rst``). Release 1.2 differs
from it by the RTL fix of the gated arrays, the result bound with
``-probe`` (which changed the top's synthesis and layout), the hand-off
check and the views.

==========================================  ====================  ====================  ====================
figure                                      release 1.1           460b7b4               release 1.2
==========================================  ====================  ====================  ====================
``clk`` mean arrival by sign-off, SS        529.8 ps              343.2 ps              337.8 ps
the same at TT / FF                         404.3 / 335.6 ps      272.3 / 235.1 ps      264.3 / 225.5 ps
flat: all registers at SS                   546.9 to 591.4 ps     344.9 to 387.4 ps     339.4 to 374.0 ps
flat: band registers' mean, SS / FF         567.2 / 358.2 ps      368.9 / 251.2 ps      363.5 / 241.1 ps
flat: tiles' means from the top's, SS       -3.4 to +5.9 ps       -7.6 to +7.7 ps       -5.4 to +7.0 ps
flat: tiles' means from the top's, FF       -13.1 to +1.3 ps      -15.0 to +3.9 ps      -6.0 to +11.4 ps
flat: ``axi_clk`` from ``clk``, SS / FF     +15.6 / -18.3 ps      +6.6 / +1.3 ps        -3.5 / -1.1 ps
skew across the hierarchy, SS / FF          44.5 / 26.5 ps        42.5 / 33.6 ps        34.6 / 27.7 ps
tile's own tree, mean at SS                 174 to 180 ps         148 to 149 ps         148 to 150 ps
``clk`` tree buffers                        1,120 in 12 to 15     1,592 in 9 to 12      1,395 in 10 to 12
                                            levels                levels                levels
``clk`` clock gates                         3                     185                   185
``clk`` tree wire                           32.7 mm               79.1 mm               79.4 mm
delay buffers on the tiles' feeds           37, and 7 repeaters   none                  none
``axi_clk`` trunk                           19 BUFx4 at its pin   12 BUFx12f SLVT, 60   11 BUFx12f SLVT, 60
                                                                  um apart              um apart
sequential power, TT                        44.36 mW              14.71 mW              14.75 mW
clock power, TT                             19.41 mW              8.02 mW               7.22 mW
sequential + clock (goal 45 mW)             63.8 mW               22.7 mW               22.0 mW
combinational power, TT                     18.73 mW              16.62 mW              16.62 mW
block power (estimate)                      311.4 mW              264.7 mW              264.0 mW
tiles' power                                114.9 mW              111.5 mW              111.5 mW
sequencer / chain / update, by unit         7.44 / 20.13 /        not read              3.50 / 7.17 /
                                            27.17 mW                                    13.99 mW
register file, by unit                      0.30 mW               not read              0.04 mW
clock tree buffers / gates, by unit         19.40 / 0.01 mW       not read              7.08 / 0.14 mW
registers: gated / enable / plain           862 / 19,997 / 3,148  20,411 / 544 / 3,051  20,411 / 544 / 3,049
hold cells (by name)                        3,224                 1,768                 1,697
hold cells on input port paths              2,543                 1,071                 958
synthesized cells, top                      90,700                64,110                62,888
placed cells, top                           121,330               92,787                89,600
cell area, top                              18,672.4 um2          16,264.0 um2          16,086.6 um2
SLVT share, top                             13.1%                 14.1%                 14.9%
setup / hold, top sign-off                  +5.5 / +7.3 ps        +10.1 / +8.5 ps       +35.8 / +7.7 ps
setup / hold, flat                          +4.1 / +0.1 ps        +10.0 / +3.9 ps       +11.2 / +8.0 ps
==========================================  ====================  ====================  ====================

The figures are those of each run's top sign-off (report.json), ``make
clock-report`` on its build folder, and its flat-timing and targets steps;
the power by unit is the clock report's sum over the sign-off's instance
table, which was not read for ``460b7b4``. In both new runs the tiles'
feeds came out of the ECO stage with no delay buffer, and the stage added
two pads at the register tree's root. The top's registers take 10 to 12
levels behind the clock gates, and the clock wire more than doubled,
because each gate's group spreads over the band and the builder runs a
tree of its own below each gate; the gated trees are idle most of the
time, so the clock's power still fell by 63%. The top's setup at sign-off
rose to +35.8 ps in release 1.2, where the worst path of ``460b7b4`` had
been inside the update; the synthesis of release 1.2, which reads the
constraints with ``-probe``, gave 1,222 fewer cells, and why its worst
path is looser was not looked into.

The spine memories' clock pins came 133 ps (``u_iter_mem``) and 72 ps
(``u_mf_mem``) ahead of the registers' mean at SS in release 1.2 (128 and
86 ps in ``460b7b4``), where release 1.1 had them within 6 ps: they hang on
the register tree below its root's pads. The tiles' memories came 91 to
105 ps ahead (release 1.1: 119 to 130 ps). Every path to and from them
meets setup and hold at sign-off; this is listed as open.

The hold cells fell from 3,224 to 1,697 in release 1.2, against the aim of
1,379 or fewer (``signoff/pending``). Three changes were tried: the
shorter tree (t3, 2,046), the input registers leading the mean (t4, 4,003,
dropped) and the delay cells (t6, 1,091 with the delay cells free for
every repair, which broke the tied pins' slew; 1,768 in the run of
``460b7b4`` and 1,697 in release 1.2 with the cells free for hold repair
alone and two pads at the root). What limits the count is the input delay
of 0 at the mean arrival: at FF each input register's late clock against
the reference register's early one still wants about a delay cell a bit,
and 958 of the cells stand on those paths. The gates removed the enable
multiplexers that had delayed those paths (DR-13).

Port margins
------------

The finish stage times the port paths with margins that stand for the
ways in which the other readings of the same layout count the ports
(``flow/aeq_top.tcl``, ECO; ``constraints/aeq_top.sdc``). They were set
from two layouts of release 1.0. What each stands for, and what it came to
on the layouts of ``460b7b4`` and of release 1.2:

* Input setup (7 ps) and output hold (7 ps) stand for sign-off's
  extraction putting the reference register's clock later than the flow's:
  an input's data then arrive later against the same capture, and an
  output's hold counts from a later edge. The flow's mean clock arrival at
  SS, read with sign-off's own procedure on the flow's extraction of the
  final layout, against sign-off's: 337.3 against 343.2 ps (5.9 ps) on
  ``460b7b4``, 330.5 against 337.7 ps (7.2 ps) on release 1.2. On release
  1.2 the margin is thus 0.2 ps short of what it stands for; sign-off's
  worst input setup path is not reported apart, but the hand-off check,
  which reads the constraints on the flow's extraction, read input setup
  at +38.7 ps and output hold at +100.6 ps, so 0.2 ps leaves both met.
* Output setup (30 ps) stands for flat timing's reference, a register whose
  clock path shares little with the top's, so that an output path gets
  less clock pessimism removed there than in the flow. A probe on the final
  layout of release 1.2 (the commit before it, ``ef71d2b``, which built the
  same layout) read the worst slack of each port in the flow's session (the
  top with the tiles' views, the flow's extraction, no margins) and in a
  flat session as ``make flat-timing`` builds it, at SS in ``func``. Flat
  timing read the 417 outputs' setup up to 28.1 ps below the flow
  (``symbol_data[93]``), which the 30 ps covers; on ``460b7b4`` the same
  probe read 27.7 ps (``reduce_out_data[0]``). The worst output setup was
  +46.1 ps flat and +66.7 ps in the flow.
* The same probe read output hold up to 25.9 ps lower in flat timing than
  in the flow (``symbol_data[9]``; 34.1 ps on ``460b7b4``), which the 7 ps
  does not cover: flat timing's reference register moves output hold as
  much as output setup. The worst output hold was +53.7 ps flat, so every
  output met by that much.
* Input hold takes no margin. Flat timing read it at most 0.8 ps lower
  than the flow (+46.3 ps at worst), and sign-off's later reference makes
  it easier.
* Input setup in flat timing was at most 3.3 ps below the flow (7 ps
  margin), +38.5 ps at worst.

The margins stay as set. The stage does not compute them from its own
layout: each stands for a reading (sign-off's extraction, flat timing's
reference) that the stage does not make, and the slack of every port path
on both layouts exceeds the shortfalls above by 38 ps or more.

Release 2.0, three lanes
------------------------

``make clock-report CLOCK_REPORT_BUILD=<release 2.0 build>`` on the build
folder of release 2.0's release run (``release.rst``, eighth run, commit
``a9dcf21``), with the figures of its top sign-off:

==========================================  ====================  ====================
figure                                      release 1.2           release 2.0
==========================================  ====================  ====================
``clk`` mean arrival, sign-off, SS          337.8 ps              373.2 ps
the same, TT / FF                           264.3 / 225.5 ps      287.5 / 242.3 ps
all registers, flat, SS                     339.4 to 374.0 ps     374.7 to 426.9 ps
tile feed, SS                               204.3 to 219.4 ps     216.0 to 233.0 ps
tile tree mean, SS                          148.3 to 150.4 ps     172.8 to 177.2 ps
spine memories from the registers' mean     -132.9 and -71.7 ps   -5.1 and -15.0 ps
``clk`` tree buffers, clock gates           1,395, 189            1,812, 218 (and 4 on
                                                                  ``axi_clk``)
``clk`` tree wire                           79.4 mm               99.3 mm
sequential / clock power, top, TT           14.75 / 7.22 mW       19.83 / 8.48 mW
sequential + clock (goal 45 mW)             22.0 mW               28.3 mW
sequencer / chain / update                  3.50 / 7.17 /         5.90 / 9.63 /
                                            13.99 mW              19.67 mW
hold cells at the top                       1,697 (958 on input   2,051 (990 on input
                                            ports)                ports, 365 on
                                                                  output ports)
==========================================  ====================  ====================

The spine memories now hang on the tree within 15 ps of the registers'
mean, where in release 1.2 they came 133 and 72 ps ahead. The late-sink
step was not changed. In release 1.2 it hung the iterate memory's buffer
on the register tree's root net, eight levels over the leaf, and the
matched-filter memory's four levels over (``5_cts.log``); in release 2.0 it
hung both five levels over the leaf, 1.5 and 0.5 ps from their aims at the
tree stage, and they stayed near them after routing. The tiles' memories lead their tiles' registers by 115 to 126 ps,
as planned. The three-lane tree's feeds, its latency and the trials on them
are in ``three_lanes.rst``.

Release 2.1
-----------

``make clock-report CLOCK_REPORT_BUILD=<release 2.1 build>`` on the build
folder of release 2.1's release run (``release.rst``, ninth run, commit
``6ecf62b``), with the figures of its top sign-off:

==========================================  ====================  ====================
figure                                      release 2.0           release 2.1
==========================================  ====================  ====================
``clk`` mean arrival, sign-off, SS          373.2 ps              379.5 ps
the same, TT / FF                           287.5 / 242.3 ps      293.5 / 248.3 ps
all registers, flat, SS                     374.7 to 426.9 ps     385.0 to 438.7 ps
tile feed, SS                               216.0 to 233.0 ps     228.7 to 237.3 ps
tile tree mean, SS                          172.8 to 177.2 ps     174.0 to 177.0 ps
spine memories from the registers' mean     -5.1 and -15.0 ps     -5.4 and -14.2 ps
``clk`` tree buffers, clock gates           1,812, 218 (and 4 on  1,879, 230 (and 4 on
                                            ``axi_clk``)          ``axi_clk``)
``clk`` tree wire                           99.3 mm               105.0 mm
sequential / clock power, top, TT           19.83 / 8.48 mW       20.71 / 9.01 mW
sequential + clock (goal 45 mW)             28.3 mW               29.7 mW
sequencer / chain / update                  5.90 / 9.63 /         5.48 / 11.17 /
                                            19.67 mW              19.71 mW
hold cells at the top                       2,051 (990 on input   2,314 (1,223 on
                                            ports, 365 on         input ports, 98 on
                                            output ports)         output ports)
==========================================  ====================  ====================

The mends added about 3,900 registers to the chain and the update (32,038
at the top), and twelve clock gates on the update's return buffer. The ECO
stage put one delay buffer on the feeds of tiles 5 and 6, which came
early, where release 2.0 needed none, and the tiles' registers then lay
-4.1 to +7.7 ps from the top's mean at FF by flat timing (release 2.0:
-5.9 to +16.2 ps). The gated registers take 11.78 mW (28,374 registers,
0.42 uW each), the 572 enable flip-flops 1.13 mW and the 3,092 plain ones
7.81 mW. No trial was made on this layout.

Port margins on release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.0 the finish stage takes 10 ps on input setup and 30 ps on
output setup and output hold (``flow/aeq_top.tcl``, ECO), because flat
timing's reference moves output hold as much as output setup. The same
probes on the final layout of release 2.0 (the layout of ``b9213cb``, which
the release run built again byte for byte) read:

=============  ================================  =====================  ======
port class     flat timing below the flow        worst slack, flat      margin
=============  ================================  =====================  ======
input setup    up to 2.5 ps (``scan_in[4]``)     +15.2 ps               10 ps
input hold     never (at most 3.3 ps above)      +46.9 ps               0
output setup   up to 8.0 ps (``symbol_data``)    +57.2 ps               30 ps
output hold    up to 13.8 ps (``symbol_data``)   +92.1 ps               30 ps
=============  ================================  =====================  ======

Sign-off's reference lay 4.8 ps after the flow's (373.14 against 368.34 ps,
read with sign-off's procedure on the two extractions), which the input
setup margin and the output hold margin cover as well. The worst port path
is now ``symbol_ready``'s input setup, +17.6 ps in the flow and +15.2 ps
flat.

Not checked
-----------

* The port-margin probe's scripts are not part of the project; they time
  each port's worst path in the flow's and in flat timing's session and
  were run once on each of the two layouts.
* The hold cells' count by where they end places each cell by the single
  worst path through it.
* Why the top's worst setup path at sign-off is 25.7 ps looser in release
  1.2 than in the run of ``460b7b4`` was not looked into.
