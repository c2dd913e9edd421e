Timing views against their netlists
===================================

The top sees each tile through the tile's Liberty view, and the hand-off
sees the top through its own. Every view was timed against the netlist and
SPEF that it was written from, at SS, TT and FF, to find out how far the
two agree and why flat timing puts the tiles' registers 5 to 35 ps after
the top's at SS (``flat_timing.rst``).

Method
------

``make view-check`` runs ``flow/view_check.tcl`` in the router, one
session for each level, corner and side, and a last session that compares
them (``view-check-tile`` and ``view-check-top`` run one level). The
results go to ``build/view_check`` or the folder named by
``VIEW_CHECK_DIR``. On the view side a generated wrapper holds the block
once as ``u_block``, with every pin on a port of the same name, and links
the block to ``<level>_<corner>.lib``. The netlist side links
``<level>.v`` itself with ``<level>_<corner>.spef`` (until release 1.2 it
used the wrapper too, see Why the top's scan inputs came late). Both sides
read the block's own SDC in the functional mode, so clocks, derates, case
analysis and exceptions are the same. The port budgets are then replaced by
zero delays against virtual copies of the clocks, and the clock uncertainty
is set to zero, so that a figure belongs to the block alone.

The figures are:

=============  ===============================================================
pin            figure
=============  ===============================================================
input          setup and hold requirement at the pin, from the capturing
               edge at the block's clock port
output         clock-to-output arrival, late at setup and early at hold
clock          latency from the clock port to the block's sinks, late and
               early, as ``report_clock_latency -include_internal_latency``
               gives it (on the view side this is the pin's arrival plus
               ``max_clock_tree_path`` or ``min_clock_tree_path`` at the
               pin's slew)
=============  ===============================================================

The tile's pins take the slew and load that the top gives them. A first
session times the top's final layout (``build/aeq_top/8_finish.odb`` with
``8_finish.spef``, the corner's libraries and tile view, the top's SDC) and
writes, for each tile pin, the largest late slew or the largest load
outside the tile over the twelve instances. At SS these are 55.8 ps at
``clk``, 89.3 ps at ``stall``, 53 to 157 ps at the broadcast, 10 ps at the
read data, and 6 to 12 fF on the outputs. The top's pins take the driver
and load of its SDC (``BUFx4_ASAP7_75t_R`` and 10 fF).

For each class the worst pin is reported as view minus netlist. A class is
within when that difference is at most 5 ps or 2% of the netlist's figure,
whichever is larger. A figure that only one side has counts as over, and
a side where neither has one (a false hold path) is untimed. The row
``clk to mem_*`` compares the view's clock tree delay with the clock
arrival at the registers behind the memory command outputs. The target
fails if a view, netlist or SPEF is missing, if a class finds no pins, if
a pin falls in no class, or if a figure cannot be read. Rows over only
report.

Results
-------

Release 1.2
~~~~~~~~~~~

The figures below are the ``view-check`` step of release 1.2's release run
(``release.rst``, seventh run: ``make signoff`` from a fresh clone of
commit ``3e423c7``), 19 s in all, on the views that its ``make handoff``
wrote. The step passed. Since ``358759f`` every view's clock-tree arcs are
scaled by the constraints' early and late derates, and since ``3e423c7``
the top's views are written through the tile's views with bare arcs
(``abstract/bare/``), so that a tile's arc inside the top's is scaled once.
In the sixth run (``ef71d2b``), whose top views read the tile's scaled
views, the top's ``clk`` came 5.4 ps (2.2%) late at setup at FF and 5.1 ps
at TT; on the same layout with bare tile views they came within 0.7 ps.
The comparison's own output, in ps, view minus netlist:

Tile (``build/view_check/aeq_tile_compare.log``):

::

    View against netlist of aeq_tile, in ps: view minus netlist, within 5 ps or 2%

    class             side       view   netlist     diff       % verdict  worst pin
    clk            SS setup    155.61    155.20     +0.4    +0.3 within   clk
    clk            SS hold     121.30    121.00     +0.3    +0.2 within   clk
    clk            TT setup    116.84    116.41     +0.4    +0.4 within   clk
    clk            TT hold      90.67     90.34     +0.3    +0.4 within   clk
    clk            FF setup     95.86     95.39     +0.5    +0.5 within   clk
    clk            FF hold      73.72     73.36     +0.4    +0.5 within   clk
    clk to mem_*   SS setup    155.61    152.05     +3.6    +2.3 within   command registers
    clk to mem_*   SS hold     121.30    123.38     -2.1    -1.7 within   command registers
    clk to mem_*   TT setup    116.84    113.22     +3.6    +3.2 within   command registers
    clk to mem_*   TT hold      90.67     93.24     -2.6    -2.8 within   command registers
    clk to mem_*   FF setup     95.86     91.79     +4.1    +4.4 within   command registers
    clk to mem_*   FF hold      73.72     76.54     -2.8    -3.7 within   command registers
    stall          SS setup    103.76    103.81     -0.0    -0.0 within   stall
    stall          SS hold     -40.18    -40.43     +0.2    +0.6 within   stall
    stall          TT setup     69.68     69.77     -0.1    -0.1 within   stall
    stall          TT hold     -27.87    -28.14     +0.3    +1.0 within   stall
    stall          FF setup     52.40     52.53     -0.1    -0.2 within   stall
    stall          FF hold     -18.22    -18.53     +0.3    +1.7 within   stall
    bcast_user     SS setup    211.21    331.63   -120.4   -36.3 over     bcast_user[1]
    bcast_user     SS hold          -         -        -       - untimed  4 pins
    bcast_user     TT setup    140.77    230.50    -89.7   -38.9 over     bcast_user[1]
    bcast_user     TT hold          -         -        -       - untimed  4 pins
    bcast_user     FF setup    102.79    178.26    -75.5   -42.3 over     bcast_user[1]
    bcast_user     FF hold          -         -        -       - untimed  4 pins
    bcast_*        SS setup     49.11     49.37     -0.3    -0.5 within   bcast_data[13]
    bcast_*        SS hold      36.63     36.25     +0.4    +1.0 within   bcast_ctrl[5]
    bcast_*        TT setup     10.12     10.40     -0.3    -2.7 within   bcast_data[30]
    bcast_*        TT hold      31.95     31.55     +0.4    +1.3 within   bcast_data[28]
    bcast_*        FF setup     -0.69     -0.37     -0.3   -86.5 within   bcast_data[30]
    bcast_*        FF hold      35.38     34.94     +0.4    +1.3 within   bcast_data[21]
    rst_n          SS setup    139.88    140.03     -0.2    -0.1 within   rst_n
    rst_n          SS hold      60.49     60.18     +0.3    +0.5 within   rst_n
    rst_n          TT setup     86.63     86.79     -0.2    -0.2 within   rst_n
    rst_n          TT hold      52.41     52.08     +0.3    +0.6 within   rst_n
    rst_n          FF setup     60.90     61.13     -0.2    -0.4 within   rst_n
    rst_n          FF hold      48.01     47.66     +0.4    +0.7 within   rst_n
    result_*       SS setup    251.10    248.20     +2.9    +1.2 within   result_data[33]
    result_*       SS hold     212.08    210.00     +2.1    +1.0 within   result_data[33]
    result_*       TT setup    182.52    180.02     +2.5    +1.4 within   result_data[33]
    result_*       TT hold     156.24    154.18     +2.1    +1.3 within   result_data[33]
    result_*       FF setup    145.29    142.84     +2.4    +1.7 within   result_data[32]
    result_*       FF hold     124.71    122.64     +2.1    +1.7 within   result_data[32]
    mem_*          SS setup    347.63    344.88     +2.8    +0.8 within   mem_we
    mem_*          SS hold     285.53    283.56     +2.0    +0.7 within   mem_we
    mem_*          TT setup    248.45    245.98     +2.5    +1.0 within   mem_we
    mem_*          TT hold     207.97    206.05     +1.9    +0.9 within   mem_we
    mem_*          FF setup    194.43    192.07     +2.4    +1.2 within   mem_we
    mem_*          FF hold     162.70    160.69     +2.0    +1.3 within   mem_we
    scan_*         SS setup    275.02    273.95     +1.1    +0.4 within   scan_out[0]
    scan_*         SS hold     232.88    232.39     +0.5    +0.2 within   scan_out[0]
    scan_*         TT setup    197.06    196.28     +0.8    +0.4 within   scan_out[0]
    scan_*         TT hold     169.21    168.71     +0.5    +0.3 within   scan_out[1]
    scan_*         FF setup    154.08    153.21     +0.9    +0.6 within   scan_out[0]
    scan_*         FF hold     131.16    130.61     +0.5    +0.4 within   scan_out[0]

    clock latency (early..late, derated; raw without derates):
    clk      SS slew  32.1  view  121.3..155.6  table  121.3..155.6   netlist  121.0..155.2  mean  150.3 raw  127.4..147.8  registers 2145
    command  SS 74 outputs: late mean 148.1 max 152.1, early min 123.4, against the view's 121.3..155.6
    clk      TT slew  22.6  view   90.7..116.8  table   90.7..116.8   netlist   90.3..116.4  mean  112.1 raw   95.1..110.9  registers 2145
    command  TT 74 outputs: late mean 110.8 max 113.2, early min 93.2, against the view's 90.7..116.8
    clk      FF slew  17.7  view   73.7..95.9   table   73.7..95.9    netlist   73.4..95.4   mean   91.2 raw   77.2..90.8   registers 2145
    command  FF 74 outputs: late mean 90.3 max 91.8, early min 76.5, against the view's 73.7..95.9

    3 of 54 rows over

Top (``build/view_check/aeq_top_compare.log``):

::

    View against netlist of aeq_top, in ps: view minus netlist, within 5 ps or 2%

    class             side       view   netlist     diff       % verdict  worst pin
    clk            SS setup    374.16    373.52     +0.6    +0.2 within   clk
    clk            SS hold     196.28    195.81     +0.5    +0.2 within   clk
    clk            TT setup    292.16    291.50     +0.7    +0.2 within   clk
    clk            TT hold     162.62    162.11     +0.5    +0.3 within   clk
    clk            FF setup    250.62    249.94     +0.7    +0.3 within   clk
    clk            FF hold     144.00    143.43     +0.6    +0.4 within   clk
    axi_clk        SS setup    354.96    354.58     +0.4    +0.1 within   axi_clk
    axi_clk        SS hold     302.89    302.62     +0.3    +0.1 within   axi_clk
    axi_clk        TT setup    276.12    275.72     +0.4    +0.1 within   axi_clk
    axi_clk        TT hold     237.88    237.57     +0.3    +0.1 within   axi_clk
    axi_clk        FF setup    236.43    236.00     +0.4    +0.2 within   axi_clk
    axi_clk        FF hold     202.43    202.09     +0.3    +0.2 within   axi_clk
    reduce_*       SS setup    578.93    576.97     +2.0    +0.3 within   reduce_out_data[26]
    reduce_*       SS hold     205.52    206.86     -1.3    -0.6 within   reduce_out_credit
    reduce_*       TT setup    427.51    425.46     +2.1    +0.5 within   reduce_out_data[26]
    reduce_*       TT hold     181.59    182.95     -1.4    -0.7 within   reduce_out_credit
    reduce_*       FF setup    345.39    343.63     +1.8    +0.5 within   reduce_out_data[26]
    reduce_*       FF hold     169.42    170.66     -1.2    -0.7 within   reduce_out_credit
    return_*       SS setup    508.91    507.05     +1.9    +0.4 within   return_out_data[78]
    return_*       SS hold     462.12    461.08     +1.0    +0.2 within   return_out_data[3]
    return_*       TT setup    402.31    400.42     +1.9    +0.5 within   return_out_data[3]
    return_*       TT hold     324.77    323.81     +1.0    +0.3 within   return_out_data[88]
    return_*       FF setup    312.53    310.80     +1.7    +0.6 within   return_out_data[78]
    return_*       FF hold     287.18    286.24     +0.9    +0.3 within   return_out_data[3]
    sample_*       SS setup    612.37    610.63     +1.7    +0.3 within   sample_ready
    sample_*       SS hold     510.21    509.36     +0.8    +0.2 within   sample_ready
    sample_*       TT setup    457.68    455.95     +1.7    +0.4 within   sample_ready
    sample_*       TT hold     192.62    193.40     -0.8    -0.4 within   sample_valid
    sample_*       FF setup    374.65    373.16     +1.5    +0.4 within   sample_ready
    sample_*       FF hold     170.60    171.34     -0.7    -0.4 within   sample_valid
    estimate_*     SS setup    612.96    611.27     +1.7    +0.3 within   estimate_ready
    estimate_*     SS hold     499.38    498.59     +0.8    +0.2 within   estimate_ready
    estimate_*     TT setup    459.65    457.98     +1.7    +0.4 within   estimate_ready
    estimate_*     TT hold     377.05    376.29     +0.8    +0.2 within   estimate_ready
    estimate_*     FF setup    377.57    376.15     +1.4    +0.4 within   estimate_ready
    estimate_*     FF hold     309.10    308.38     +0.7    +0.2 within   estimate_ready
    symbol_*       SS setup    549.63    546.36     +3.3    +0.6 within   symbol_data[2]
    symbol_*       SS hold     472.82    471.04     +1.8    +0.4 within   symbol_data[2]
    symbol_*       TT setup    414.03    411.25     +2.8    +0.7 within   symbol_data[2]
    symbol_*       TT hold     360.66    358.92     +1.7    +0.5 within   symbol_data[2]
    symbol_*       FF setup    341.61    339.07     +2.5    +0.7 within   symbol_data[2]
    symbol_*       FF hold     297.90    296.05     +1.8    +0.6 within   symbol_data[2]
    s_axi_*        SS setup    870.71    868.72     +2.0    +0.2 within   s_axi_arready
    s_axi_*        SS hold     464.50    463.91     +0.6    +0.1 within   s_axi_arready
    s_axi_*        TT setup    628.03    626.58     +1.4    +0.2 within   s_axi_arready
    s_axi_*        TT hold     315.00    314.36     +0.6    +0.2 within   s_axi_rdata[1]
    s_axi_*        FF setup    495.62    494.30     +1.3    +0.3 within   s_axi_arready
    s_axi_*        FF hold     259.00    258.35     +0.6    +0.3 within   s_axi_rdata[1]
    resets         SS setup   -174.09    123.43   -297.5  -241.0 over     axi_rst_n
    resets         SS hold          -         -        -       - untimed  2 pins
    resets         TT setup   -145.72     89.51   -235.2  -262.8 over     axi_rst_n
    resets         TT hold          -         -        -       - untimed  2 pins
    resets         FF setup   -131.26     70.97   -202.2  -285.0 over     axi_rst_n
    resets         FF hold          -         -        -       - untimed  2 pins
    scan_*         SS setup     66.32     61.01     +5.3    +8.7 over     scan_in[10]
    scan_*         SS hold      44.98     49.41     -4.4    -9.0 within   scan_in[10]
    scan_*         TT setup     20.77     15.33     +5.4   +35.5 over     scan_in[10]
    scan_*         TT hold      61.96     66.50     -4.5    -6.8 within   scan_in[10]
    scan_*         FF setup     -8.19    -13.20     +5.0   +38.0 over     scan_in[10]
    scan_*         FF hold      73.74     77.92     -4.2    -5.4 within   scan_in[10]

    clock latency (early..late, derated; raw without derates):
    clk      SS slew  28.9  view  196.3..374.2  table  188.1..363.0   netlist  195.8..373.5  mean  355.4 raw  206.1..357.2  registers 23923
    axi_clk  SS slew  20.1  view  302.9..355.0  table  298.8..349.3   netlist  302.6..354.6  mean  352.2 raw  318.6..337.7  registers 95
    clk      TT slew  19.4  view  162.6..292.2  table  157.0..284.8   netlist  162.1..291.5  mean  276.2 raw  170.6..281.9  registers 23923
    axi_clk  TT slew  13.6  view  237.9..276.1  table  235.1..272.4   netlist  237.6..275.7  mean  274.4 raw  250.1..262.6  registers 95
    clk      FF slew  14.7  view  144.0..250.6  table  139.5..244.8   netlist  143.4..249.9  mean  234.3 raw  151.0..242.6  registers 23923
    axi_clk  FF slew  10.2  view  202.4..236.4  table  200.1..233.5   netlist  202.1..236.0  mean  233.4 raw  212.7..224.8  registers 95

    6 of 60 rows over

Every clock row of both levels is within 0.7 ps, against 4.4 to 5.6%
before the arcs were scaled (release 1.1, below). Every clocked data class
agrees within 5 ps or 2% but the top's ``scan_*`` setup, which the view
gives 5.0 to 5.4 ps later (+5.3 ps at SS on ``scan_in[10]``) and whose hold
it gives 4.2 to 4.5 ps earlier; in release 1.1 the same class read +4.1 ps
on ``scan_in[4]``. The tile's views played no part in it: with the tile's
bare views on the netlist side as well, the row read the same. The cause
was found later in the check itself (Why the top's scan inputs came late).
``bcast_user`` at the tile and ``resets`` at the top stay over, for the
reasons below.

Release 1.1
~~~~~~~~~~~

The figures below are the ``view-check`` step of the release run
(``release.rst``, fourth run: ``make signoff`` from a fresh clone of commit
``98c2cd8``, release 1.1), 21 s in all, on the views that its ``make
handoff`` wrote. The step passed. The comparison's own output, in ps, view minus netlist:

Tile (``build/view_check/aeq_tile_compare.log``):

::

    View against netlist of aeq_tile, in ps: view minus netlist, within 5 ps or 2%
    class             side       view   netlist     diff       % verdict  worst pin
    clk            SS setup    176.62    184.99     -8.4    -4.5 over     clk
    clk            SS hold     156.49    148.33     +8.2    +5.5 over     clk
    clk            TT setup    129.18    135.15     -6.0    -4.4 over     clk
    clk            TT hold     114.12    108.06     +6.1    +5.6 over     clk
    clk            FF setup    102.64    107.26     -4.6    -4.3 within   clk
    clk            FF hold      89.02     84.18     +4.8    +5.7 within   clk
    clk to mem_*   SS setup    176.62    184.50     -7.9    -4.3 over     command registers
    clk to mem_*   SS hold     156.49    151.80     +4.7    +3.1 within   command registers
    clk to mem_*   TT setup    129.18    133.65     -4.5    -3.3 within   command registers
    clk to mem_*   TT hold     114.12    110.50     +3.6    +3.3 within   command registers
    clk to mem_*   FF setup    102.64    104.82     -2.2    -2.1 within   command registers
    clk to mem_*   FF hold      89.02     87.25     +1.8    +2.0 within   command registers
    stall          SS setup     98.34     98.49     -0.1    -0.2 within   stall
    stall          SS hold     -28.20    -28.54     +0.3    +1.2 within   stall
    stall          TT setup     66.96     67.13     -0.2    -0.3 within   stall
    stall          TT hold     -21.18    -21.55     +0.4    +1.7 within   stall
    stall          FF setup     50.93     51.14     -0.2    -0.4 within   stall
    stall          FF hold     -14.17    -14.56     +0.4    +2.7 within   stall
    bcast_user     SS setup    345.65    499.57   -153.9   -30.8 over     bcast_user[0]
    bcast_user     SS hold          -         -        -       - untimed  4 pins
    bcast_user     TT setup    230.45    342.53   -112.1   -32.7 over     bcast_user[0]
    bcast_user     TT hold          -         -        -       - untimed  4 pins
    bcast_user     FF setup    167.38    255.78    -88.4   -34.6 over     bcast_user[0]
    bcast_user     FF hold          -         -        -       - untimed  4 pins
    bcast_*        SS setup     13.87     14.15     -0.3    -2.0 within   bcast_ctrl[15]
    bcast_*        SS hold      59.17     58.73     +0.4    +0.7 within   bcast_data[28]
    bcast_*        TT setup     -4.19     -3.88     -0.3    -8.0 within   bcast_data[38]
    bcast_*        TT hold      44.21     43.76     +0.5    +1.0 within   bcast_ctrl[15]
    bcast_*        FF setup     -2.68     -2.32     -0.4   -15.5 within   bcast_ctrl[9]
    bcast_*        FF hold      39.02     38.53     +0.5    +1.3 within   bcast_ctrl[9]
    rst_n          SS setup    118.38    118.58     -0.2    -0.2 within   rst_n
    rst_n          SS hold      90.34     89.97     +0.4    +0.4 within   rst_n
    rst_n          TT setup     73.29     73.51     -0.2    -0.3 within   rst_n
    rst_n          TT hold      70.73     70.35     +0.4    +0.5 within   rst_n
    rst_n          FF setup     53.43     53.70     -0.3    -0.5 within   rst_n
    rst_n          FF hold      59.48     59.07     +0.4    +0.7 within   rst_n
    result_*       SS setup    282.71    280.19     +2.5    +0.9 within   result_data[31]
    result_*       SS hold     241.33    239.36     +2.0    +0.8 within   result_data[31]
    result_*       TT setup    203.40    200.91     +2.5    +1.2 within   result_data[31]
    result_*       TT hold     175.55    173.57     +2.0    +1.1 within   result_data[31]
    result_*       FF setup    158.84    156.43     +2.4    +1.5 within   result_data[31]
    result_*       FF hold     137.36    135.34     +2.0    +1.5 within   result_data[31]
    mem_*          SS setup    354.50    352.99     +1.5    +0.4 within   mem_en
    mem_*          SS hold     291.33    290.42     +0.9    +0.3 within   mem_en
    mem_*          TT setup    254.57    253.19     +1.4    +0.5 within   mem_en
    mem_*          TT hold     210.77    209.84     +0.9    +0.4 within   mem_en
    mem_*          FF setup    197.19    195.80     +1.4    +0.7 within   mem_en
    mem_*          FF hold     163.66    162.63     +1.0    +0.6 within   mem_en
    scan_*         SS setup    313.55    312.71     +0.8    +0.3 within   scan_out[0]
    scan_*         SS hold     269.60    269.05     +0.6    +0.2 within   scan_out[0]
    scan_*         TT setup    221.89    221.00     +0.9    +0.4 within   scan_out[0]
    scan_*         TT hold     190.67    190.10     +0.6    +0.3 within   scan_out[0]
    scan_*         FF setup    169.51    168.69     +0.8    +0.5 within   scan_out[0]
    scan_*         FF hold     146.21    145.61     +0.6    +0.4 within   scan_out[0]
    clock latency (early..late, derated; raw without derates):
    clk      SS slew  49.5  view  156.5..176.6  table  156.5..176.6   netlist  148.3..185.0  mean  179.6 raw  156.1..176.2  registers 2145
    command  SS 74 outputs: late mean 179.1 max 184.5, early min 151.8, against the view's 156.5..176.6
    clk      TT slew  33.9  view  114.1..129.2  table  114.1..129.2   netlist  108.1..135.2  mean  130.1 raw  113.8..128.7  registers 2145
    command  TT 74 outputs: late mean 129.9 max 133.7, early min 110.5, against the view's 114.1..129.2
    clk      FF slew  25.6  view   89.0..102.6  table   89.0..102.6   netlist   84.2..107.3  mean  102.3 raw   88.6..102.2  registers 2145
    command  FF 74 outputs: late mean 102.2 max 104.8, early min 87.2, against the view's 89.0..102.6
    8 of 54 rows over

Top (``build/view_check/aeq_top_compare.log``):

::

    View against netlist of aeq_top, in ps: view minus netlist, within 5 ps or 2%
    class             side       view   netlist     diff       % verdict  worst pin
    clk            SS setup    563.73    591.15    -27.4    -4.6 over     clk
    clk            SS hold     400.45    380.29    +20.2    +5.3 over     clk
    clk            TT setup    422.48    442.93    -20.4    -4.6 over     clk
    clk            TT hold     303.63    288.23    +15.4    +5.3 over     clk
    clk            FF setup    344.27    360.82    -16.6    -4.6 over     clk
    clk            FF hold     248.07    235.39    +12.7    +5.4 over     clk
    axi_clk        SS setup    548.53    575.73    -27.2    -4.7 over     axi_clk
    axi_clk        SS hold     535.38    508.59    +26.8    +5.3 over     axi_clk
    axi_clk        TT setup    404.23    424.26    -20.0    -4.7 over     axi_clk
    axi_clk        TT hold     395.39    375.57    +19.8    +5.3 over     axi_clk
    axi_clk        FF setup    318.23    333.96    -15.7    -4.7 over     axi_clk
    axi_clk        FF hold     311.93    296.26    +15.7    +5.3 over     axi_clk
    reduce_*       SS setup    712.32    710.37     +2.0    +0.3 within   reduce_out_data[87]
    reduce_*       SS hold     636.98    635.98     +1.0    +0.2 within   reduce_out_data[84]
    reduce_*       TT setup    524.57    522.96     +1.6    +0.3 within   reduce_out_data[18]
    reduce_*       TT hold     471.64    470.81     +0.8    +0.2 within   reduce_out_data[84]
    reduce_*       FF setup    436.75    435.09     +1.7    +0.4 within   reduce_out_data[84]
    reduce_*       FF hold     367.77    367.03     +0.7    +0.2 within   reduce_out_data[18]
    return_*       SS setup    704.73    702.75     +2.0    +0.3 within   return_out_data[81]
    return_*       SS hold     631.17    630.35     +0.8    +0.1 within   return_out_data[47]
    return_*       TT setup    523.49    521.74     +1.8    +0.3 within   return_out_data[81]
    return_*       TT hold     452.92    452.21     +0.7    +0.2 within   return_out_data[81]
    return_*       FF setup    539.53    538.06     +1.5    +0.3 within   return_in_credit
    return_*       FF hold     368.83    368.00     +0.8    +0.2 within   return_out_data[81]
    sample_*       SS setup   -216.60   -217.86     +1.3    +0.6 within   sample_last
    sample_*       SS hold     381.11    382.00     -0.9    -0.2 within   sample_last
    sample_*       TT setup    630.40    629.08     +1.3    +0.2 within   sample_ready
    sample_*       TT hold     305.95    306.83     -0.9    -0.3 within   sample_last
    sample_*       FF setup    513.35    511.94     +1.4    +0.3 within   sample_ready
    sample_*       FF hold     264.44    265.60     -1.2    -0.4 within   sample_last
    estimate_*     SS setup   -250.26   -253.76     +3.5    +1.4 within   estimate_data[53]
    estimate_*     SS hold     375.37    378.22     -2.9    -0.8 within   estimate_data[53]
    estimate_*     TT setup   -216.76   -220.31     +3.6    +1.6 within   estimate_data[53]
    estimate_*     TT hold     304.24    307.15     -2.9    -0.9 within   estimate_data[53]
    estimate_*     FF setup   -196.64   -200.00     +3.4    +1.7 within   estimate_data[53]
    estimate_*     FF hold     267.48    270.24     -2.8    -1.0 within   estimate_data[53]
    symbol_*       SS setup    715.34    713.30     +2.0    +0.3 within   symbol_data[64]
    symbol_*       SS hold     660.18    659.34     +0.8    +0.1 within   symbol_data[18]
    symbol_*       TT setup    569.55    567.69     +1.9    +0.3 within   symbol_data[18]
    symbol_*       TT hold     495.66    494.89     +0.8    +0.2 within   symbol_data[18]
    symbol_*       FF setup    462.17    460.43     +1.7    +0.4 within   symbol_data[18]
    symbol_*       FF hold     403.05    402.12     +0.9    +0.2 within   symbol_data[18]
    s_axi_*        SS setup    939.43    938.01     +1.4    +0.2 within   s_axi_wready
    s_axi_*        SS hold     428.70    427.08     +1.6    +0.4 within   s_axi_rready
    s_axi_*        TT setup    668.84    667.76     +1.1    +0.2 within   s_axi_wready
    s_axi_*        TT hold     328.10    327.05     +1.1    +0.3 within   s_axi_rready
    s_axi_*        FF setup    409.74    408.97     +0.8    +0.2 within   s_axi_rdata[24]
    s_axi_*        FF hold     267.13    266.46     +0.7    +0.3 within   s_axi_rready
    resets         SS setup   -458.22     49.05   -507.3 -1034.2 over     axi_rst_n
    resets         SS hold          -         -        -       - untimed  2 pins
    resets         TT setup   -342.98     31.74   -374.7 -1180.6 over     axi_rst_n
    resets         TT hold          -         -        -       - untimed  2 pins
    resets         FF setup   -198.45    101.92   -300.4  -294.7 over     rst_n
    resets         FF hold          -         -        -       - untimed  2 pins
    scan_*         SS setup   -137.00   -141.13     +4.1    +2.9 within   scan_in[4]
    scan_*         SS hold     398.02    401.08     -3.1    -0.8 within   scan_in[8]
    scan_*         TT setup   -115.28   -119.41     +4.1    +3.5 within   scan_in[4]
    scan_*         TT hold     216.88    220.29     -3.4    -1.5 within   scan_in[4]
    scan_*         FF setup   -105.51   -109.65     +4.1    +3.8 within   scan_in[4]
    scan_*         FF hold     186.08    189.52     -3.4    -1.8 within   scan_in[4]
    clock latency (early..late, derated; raw without derates):
    clk      SS slew  20.3  view  400.4..563.7  table  396.3..558.0   netlist  380.3..591.1  mean  559.2 raw  400.3..563.0  registers 23926
    axi_clk  SS slew  14.1  view  535.4..548.5  table  534.0..546.8   netlist  508.6..575.7  mean  575.0 raw  535.4..548.3  registers 95
    clk      TT slew  13.7  view  303.6..422.5  table  300.8..418.7   netlist  288.2..442.9  mean  424.9 raw  303.4..421.8  registers 23926
    axi_clk  TT slew   9.5  view  395.4..404.2  table  394.5..403.1   netlist  375.6..424.3  mean  423.7 raw  395.3..404.1  registers 95
    clk      FF slew  10.2  view  248.1..344.3  table  245.8..341.3   netlist  235.4..360.8  mean  351.5 raw  247.8..343.6  registers 23926
    axi_clk  FF slew   6.9  view  311.9..318.2  table  311.3..317.4   netlist  296.3..334.0  mean  333.5 raw  311.9..318.1  registers 95
    15 of 60 rows over

Every clocked data class of both levels agrees within 5 ps or 2%: the
largest differences are the top's ``scan_*`` setup (+4.1 ps) and ``estimate_*``
setup (+3.6 ps at TT). The clock rows, ``bcast_user`` at the tile and
``resets`` at the top stay over, for the reasons below. The lines after
the table give, for each clock, the pin's slew, the view's earliest and
latest register, the same read from the table at that slew, the netlist's
range with derates and its mean, and the range without derates.

The first results of this check, on the layout of ``efa3aa8`` (24
December 2026, ``make view-check THREADS=4 VIEW_CHECK_DIR=build/views_wt``),
gave the same picture: every data class within 2.8 ps but for the top's
``estimate_valid`` hold at SS (+5.5 ps, 1.6%), and the clock rows 4.4 to
5.6% over.

The clock tree delay
--------------------

This section and the next are of release 1.1's views. Before ``358759f``
the view's clock arcs were the latency of the earliest and the latest
register without derates. On the layout of ``efa3aa8``, at SS and the
pin's slew of 55.8 ps, the tile's
view gives 180.44 and 204.80 ps, and its netlist without derates gives
180.15 and 204.42 ps. The timer adds these arcs to the pin's arrival as
they stand, while the netlist's registers get the SDC's 5% derates (171.14
and 214.64 ps). That is every clock row above, 4.4 to 5.6% at each corner
and level. The view writer takes no option for it, and the tables are read
at the pin's actual slew on the rising edge, as they should be. The
extraction is no cause either: the netlist side with
``build/aeq_tile/8_finish.spef`` in place of ``aeq_tile_SS.spef`` gave every
figure to within 0.01 ps.

Why the tiles come late
-----------------------

The tile's view is not where the 5 to 35 ps come from. A scratch design
with two tile instances and 600 flip-flops was given a tree three times,
with the SS view as written, with ``min_clock_tree_path`` 50 ps higher and
with ``max_clock_tree_path`` 50 ps higher:

===================  ============================  =========================
view                 tile clock pins (ps)          register mean (ps)
===================  ============================  =========================
as written           82.2, 93.1                    284.2
min + 50 ps          82.2, 93.1                    284.2
max + 50 ps          94.4, 97.8                    347.3
===================  ============================  =========================

So the tree builder balances the latest tile register
(``max_clock_tree_path`` at the pin's slew, without derates) against the
registers, and a run with the derates set balanced the same way. The
top's ``5_cts.log`` has no message on the tiles' insertion delay, and the
tree builder takes ``-no_insertion_delay`` to ignore it. A copy of the top's tree stage (``flow/cts.tcl`` on
``build/aeq_top/4_place.odb``, with probes and without saving) then gave,
after each step, the tile pin's arrival plus the view's latest register,
less the mean of the top's registers, all without derates:

==========================  ===================  =======================
step                        tile lateness (ps)   slew at tile pins (ps)
==========================  ===================  =======================
tree built                  +3.5                 13 to 45
late sinks                  +3.3                 13 to 45
paired sinks                +20.2                35 to 65
repairs, end of the stage   +20.7                35 to 65
final layout, extracted     +30.5                29 to 56
==========================  ===================  =======================

The tree itself places the tiles where their view asks. The tile
memories' paired sinks then hang one ``BUFx6f_ASAP7_75t_L`` on the net of
each tile's clock pin, after the tree is balanced. That load makes the
tile pins 10.8 ps later, and their slower edges raise the tile's own
insertion by about 6 ps (the view's 196.3 ps at 13 ps of slew against
202.7 ps at 41 ps). Routing adds about 10 ps more. The tile's register
mean lies 5.3 ps before its latest register without derates, which takes
part of it back, so the tiles' registers should come 1.05 x (30.5 - 5.3)
= 26.5 ps after the top's mean with derates. The flat timing of 06:36
(``build/flat_timing/flat_SS.txt``, whose top registers read 447.7, 462.3
and 473.2 ps at least, on average and at most, as the final layout of
07:30 does) puts the tile means 15.3 to 34.8 ps after the top's mean,
26.4 ps on average.

Nothing was changed in ``flow/abstract.tcl`` or the views' constraints,
because neither holds a cause. The lateness belongs to the top's tree
stage, where the paired sinks would have to load the tile clock nets
before the tree is balanced, or the tile pins be balanced again after
them.

Why the top's scan inputs came late
-----------------------------------

The view was right, and the netlist side of the check was short by the
wire from each port to its first cell. The netlist side linked the block
inside the wrapper and read its SPEF with ``read_spef -path u_block``. The
SPEF's port nodes then land on the wrapper's hierarchical pins, while each
net is driven by the wrapper's own port, so no port net has a resistor
path from its driver to its loads. The router warns of it in every netlist
log (933 nets at the top, 285 at the tile). Such a net keeps its
capacitance and loses its resistance, and the wire behind each input port
was timed at 0 ps. The view is written from the block itself, whose ports
drive their wires, so its arcs do count that wire.

Most inputs have their port buffer at the pin, with 0.2 fF of wire on
average. The 29 scan inputs carry 3.9 fF on average and up to 6.3 fF. Their
first cell is a buffer that repair placed inland (``rebuffer19648`` of
``scan_in[10]`` stands at (27.4, 78.0) um, the pin at (0.1, 61.1) um), and
the port-buffer mending in ``flow/load.tcl`` only asks whether the first
load is a buffer, not where it stands. Over the top's 508 timed inputs,
the shift in the netlist's setup figure follows the Elmore delay of the
port net with a correlation of 0.987.

Path of ``scan_in[10]`` to ``u_tile_5/scan_in[0]`` at SS, in ps, with the
SDC's ``BUFx4_ASAP7_75t_R`` on every input:

=================================  =========  ================  =============
term                               view       netlist under     netlist as
                                              the wrapper       the top
=================================  =========  ================  =============
driver into ``scan_in[10]``        13.35      13.35             12.07
wire to ``rebuffer19648/A``        in arc     0.00              3.97
``rebuffer19648``                  in arc     48.28             49.68
rest of the data path              in arc     172.50            172.51
driver into ``clk``                8.17       8.17              7.99
wire to ``plan_root/A``            in arc     0.00              0.44
clock tree to ``u_tile_5/clk``     in arc     167.35            167.39
setup at the tile pin              in arc     2.39              2.39
setup arc of the view              61.14
setup figure                       66.32      61.01             64.80
hold figure                        44.98      49.41             46.27
=================================  =========  ================  =============

The 1.5 ps left between the view and the corrected netlist come from the
driving cell. The view's pin carries the port net as a lumped 6.80 fF,
which the buffer drives in 13.35 ps, while on the real net the wire's
resistance shields part of that load and the same buffer takes 12.07 ps.
With the drivers taken off on both sides (``aeq_top_CHECK_NO_DRIVERS=1``),
the corrected check gives every input but the two resets, and both clocks,
the same figure on both sides at SS to 0.01 ps, and ``scan_in[10]`` then reads
54.93 ps, the first entry of the view's ``setup_rising`` table. The old
check gives 49.71 ps there, 5.22 ps short. The rest is a limit of Liberty,
whose pins have no resistance, and it errs on the safe side at setup.

Fix
~~~

The netlist side now links the block itself and reads its SPEF without
``-path``, and the view side keeps the wrapper (``flow/view_check.tcl``).
We also tried keeping the wrapper and joining each of its ports to the
block's pin with a small SPEF of 1 mOhm resistors. That gave the same
figures on every pin at all three corners within 0.01 ps, so reading the
SDC on the block instead of the wrapper changes nothing else.

Both levels were checked again on release 1.2's views and layout, at SS,
TT and FF. The old script gave the same comparison as the release run,
line for line.

=====================================  ===================  ===================
row (view minus netlist, ps)           release 1.2          fixed
=====================================  ===================  ===================
top ``scan_*`` setup (SS, TT, FF)      +5.3, +5.4, +5.0     +1.5, +1.7, +1.3
top ``scan_*`` hold (SS, TT, FF)       -4.4, -4.5, -4.2     -1.3, -1.4, -1.2
top ``clk`` and ``axi_clk``            +0.3 to +0.7         +0.1 to +0.2
top, largest other class               +3.3 (``symbol_*``)  +1.2 (``s_axi_*``)
tile ``clk``                           +0.3 to +0.5         0.0
tile, largest class                    +2.9 (``result_*``)  +0.4 (``result_*``)
tile ``clk to mem_*`` at SS setup      +3.6                 +3.1
rows over, top                         6 of 60              3 of 60
rows over, tile                        3 of 54              3 of 54
port nets without a driver path        933 and 285          0
=====================================  ===================  ===================

The rows still over are the top's ``resets`` and the tile's
``bcast_user``, for the reasons given under What stays over.

Corners
~~~~~~~

A fast view cannot take the slow delays here, because each corner's view
is written in a session of its own. The Makefile has one target for each
level and corner, and each exports only that corner's cell libraries (at
the top also the tile's bare view of the same corner and the two typical
memory views). ``flow/abstract.tcl`` reads them without ``-corner`` and
defines no corners, so the extracted SPEF goes onto the one corner. The
pattern rule of the build folder also sets ``LIBS`` to the SS set for every
file under ``build/<level>/``, the views included, but the view's own
target setting takes precedence. The release's ``abstract/SS.log``,
``TT.log`` and ``FF.log`` of both levels each read 15 cell libraries of
their own corner only, and the top's ``clk`` reads 374.2, 292.2 and
250.6 ps late at SS, TT and FF. The memories have the same typical view at
every corner by design and take a doubled derate instead.

Not checked
~~~~~~~~~~~

Only release 1.2's layout was timed, in the functional mode. Release 1.1's
+4.1 ps at ``scan_in[4]`` was not timed again, though it is likely the same
wire. The views were not written again, since the fix does not touch them.
The inland buffers on the scan inputs are real wire, which both the view
and the corrected netlist see, and the layout was left as it is.

What stays over
---------------

* In release 1.1, ``clk``, ``axi_clk`` and ``clk to mem_*`` at SS hold,
  for the derates above; the top's timer then put a tile's registers about
  10 ps earlier at SS than flat timing did. In release 1.2 the arcs carry
  the derates, and no clock row is over.
* In release 1.2, the top's ``scan_*`` setup, 5.0 to 5.4 ps, because the
  netlist side left out the wire behind each input port (Why the top's scan
  inputs came late). The corrected check takes it in from release 2.0.
* ``bcast_user`` at the tile and ``resets`` at the top. Their SDC bounds
  them with ``set_max_delay -ignore_clock_latency`` and no hold check, and
  the view keeps only a plain clocked setup arc. Timed without those
  exceptions on both sides, the setup figures agree within 0.2 ps at
  ``bcast_user`` and 0.9 ps at the resets. Under the exception the view
  gives the clock latency back (174 ps at ``bcast_user``, 472 ps at
  ``axi_rst_n``, SS, in release 1.1; in release 1.2 the view reads
  ``axi_rst_n`` 297.5 ps below the netlist at SS). The ``bcast_user`` pins are tied at the top, but an
  integrator who bounds the top's resets in the same way must not rely on
  its view there.

Failure check
-------------

A scratch view folder without ``aeq_tile_FF.spef`` (``make view-check-tile
VIEW_CHECK_TILE_VIEWS=build/views_wt/bad_views
VIEW_CHECK_DIR=build/views_wt/bad_check``) passed SS and TT and stopped
with::

    Error: view_check.tcl, 373 view check: no input file build/views_wt/bad_views/aeq_tile_FF.spef
    make: *** [Makefile:396: build/views_wt/bad_check/aeq_tile_view_FF.txt] Error 1

A copy of ``aeq_tile_SS.lib`` whose ``max_clock_tree_path`` arc was renamed
stopped the SS view session with ``view check: no max_clock_tree_path arc
at clk in the view``.

Not checked
-----------

Only the functional mode was timed, with the rising edge of each clock.
The wrapper's nets carry no wire, so a tile pin sees the top's wire as a
lumped load and its driver's slew. Until release 1.2 the SPEF's port nodes
on the netlist side did not join the wrapper's nets, which the router
warned of (285 nets at the tile, 933 at the top), and the ports then saw
the nets' capacitance without their resistance. The top's netlist sees its tiles through the
tile views, so the top's rows do not take in the tiles' own netlists.
