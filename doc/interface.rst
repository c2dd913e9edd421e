Aletheia-EQ interface
=====================

This page gives every port and register of ``aeq_top`` as it is seen from
outside, with the rule that decides the outcome wherever two requests can meet
on one register, memory or link. Times are at the slow corner and count from
the mean clock arrival at the block's registers.

Ports
-----

=========================  ===  =======  =========  ========================================
port                       dir  width    clock      meaning
=========================  ===  =======  =========  ========================================
``clk``                    in   1                   core clock, 678 ps
``axi_clk``                in   1                   ``clk`` / 2, synchronous (see below)
``rst_n``                  in   1        async      core reset, active low
``axi_rst_n``              in   1        async      AXI reset, active low
``scan_en``                in   1                   scan enable, low in functional mode
``scan_in``                in   30                  chain inputs (0 to 23: tiles, 24 to 28:
                                                    top core registers, 29: AXI registers)
``scan_out``               out  30                  chain outputs
``sample_valid``           in   1        clk        sample beat valid
``sample_ready``           out  1        clk        sample beat taken when both are high
``sample_last``            in   1        clk        last beat of the burst
``sample_data``            in   96       clk        four antennas, 24 bits each
``estimate_valid``         in   1        clk        estimate beat valid
``estimate_ready``         out  1        clk
``estimate_data``          in   96       clk        four users of one antenna
``symbol_valid``           out  1        clk        symbol beat valid
``symbol_ready``           in   1        clk
``symbol_last``            out  1        clk        last beat of the burst
``symbol_data``            out  96       clk        three users, 32 bits each
``reduce_in_valid``        in   1        clk        beat from the upstream node
``reduce_in_first``        in   1        clk        framing bit
``reduce_in_data``         in   120      clk        three complex sums or six reals
``reduce_in_credit``       out  1        clk        one buffer entry freed
``reduce_out_valid``       out  1        clk        beat to the downstream node
``reduce_out_first``       out  1        clk
``reduce_out_data``        out  120      clk
``reduce_out_credit``      in   1        clk        one credit from downstream
``return_in_valid``        in   1        clk        total from the downstream node
``return_in_first``        in   1        clk
``return_in_data``         in   120      clk
``return_in_credit``       out  1        clk
``return_out_valid``       out  1        clk        total to the upstream node
``return_out_first``       out  1        clk
``return_out_data``        out  120      clk
``return_out_credit``      in   1        clk
``s_axi_awvalid``          in   1        axi_clk    AXI4-Lite write address
``s_axi_awready``          out  1        axi_clk
``s_axi_awaddr``           in   12       axi_clk
``s_axi_wvalid``           in   1        axi_clk    write data
``s_axi_wready``           out  1        axi_clk
``s_axi_wdata``            in   32       axi_clk
``s_axi_wstrb``            in   4        axi_clk
``s_axi_bvalid``           out  1        axi_clk    write response
``s_axi_bready``           in   1        axi_clk
``s_axi_bresp``            out  2        axi_clk
``s_axi_arvalid``          in   1        axi_clk    read address
``s_axi_arready``          out  1        axi_clk
``s_axi_araddr``           in   12       axi_clk
``s_axi_rvalid``           out  1        axi_clk    read data
``s_axi_rready``           in   1        axi_clk
``s_axi_rdata``            out  32       axi_clk
``s_axi_rresp``            out  2        axi_clk
=========================  ===  =======  =========  ========================================

The AXI4-Lite protection inputs (``AWPROT``, ``ARPROT``) are not implemented;
the block treats every access alike.

Port budgets
~~~~~~~~~~~~

==========================================  ======================================
ports                                       outside delay (in and out)
==========================================  ======================================
``reduce_*``, ``return_*``                  270 ps
``sample_*``, ``estimate_*``                305 ps
``symbol_*``                                340 ps
``s_axi_*``                                 650 ps, on ``axi_clk``
==========================================  ======================================

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF outside.

Streams
-------

The three streams are valid/ready: a beat moves on a rising edge of ``clk``
where both are high. ``valid`` and the data must not change while ``valid`` is
high and ``ready`` low.

============  ==========================================================================
stream        beat layout
============  ==========================================================================
samples       one subcarrier is four beats; beat ``j`` holds antennas ``4j`` to
              ``4j + 3``; antenna ``4j + i`` has its real part in ``[24i+11:24i]`` and
              its imaginary part in ``[24i+23:24i+12]``
estimates     one bundle is 48 beats, antenna by antenna; for antenna ``a``, beat ``j``
              holds users ``4j`` to ``4j + 3`` in the same layout as samples
symbols       one subcarrier is four beats; beat ``j`` holds users ``3j`` to ``3j + 2``;
              user ``3j + i`` has its real part in ``[32i+15:32i]`` and its imaginary
              part in ``[32i+31:32i+16]``
============  ==========================================================================

Subcarriers arrive and leave in the same order. A burst carries whole
symbols of ``96 C`` subcarriers, and ``sample_last`` is set with the last beat
of the last subcarrier of the burst. Set with any other beat, it is ignored
and sets ``ERRORS.sample_framing``. ``symbol_last`` is set with the last beat
of the last subcarrier of the burst.

A burst's estimate set (``48 C`` beats) is taken before or during its first
symbol; the block takes estimate beats only while it runs a burst that still
needs them, and sample beats only while it runs a burst and none after that
burst's ``sample_last``. A source must offer estimate beats without waiting
for sample beats to be taken. Bundle ``b`` is loaded by frame ``f_b`` of the
first symbol (frame 13 for bundle 1 at three lanes), long before its samples
(group 32), and a load that waits for its beats stalls the frame pipeline,
sample intake included, so a source that interleaves the two streams bundle
by bundle hangs the node.

Links
-----

Each link beat is 120 bits: three users of one subcarrier (user ``3j + i`` of
beat ``j``, real part in ``[40i+19:40i]``, imaginary part in
``[40i+39:40i+20]``), or six 20-bit reals of a diagonal message. The order of
messages and the credit rules are given in the specification. A link beat is
sent only with a credit in hand, at most one beat a cycle. A credit pulse is
high for one cycle for each freed entry.

Registers
---------

The register file is an AXI4-Lite slave with 32-bit data on ``axi_clk``.
Addresses are byte addresses; bits [1:0] are ignored. Writes honour
``WSTRB``.

=======  ============  ======  ===========================================================
offset   name          access  fields
=======  ============  ======  ===========================================================
0x000    ``ID``        RO      0x4145_5101
0x004    ``CONFIG``    RW      [1:0] role (0 single, 1 head, 2 middle, 3 tail), [6:4]
                               ``D`` (1 to 4), [12:8] ``C`` (1 to 18); reset 0x0000_0E20;
                               the other bits read as 0 and are ignored on writes
0x008    ``CONTROL``   WO      [0] start: write 1 to start a burst; reads as 0
0x00C    ``STATUS``    RO      [0] running (until the beat with ``symbol_last`` has
                               been taken) or start pending, [1] initial credits sent
                               (1 from 18 cycles after the first start in every role,
                               single included, although a single node sends no
                               credits), [2] core in reset
0x010    ``ERRORS``    RW1C    [0] reduce_overflow, [1] reduce_misframe, [2]
                               return_overflow, [3] return_misframe, [4] sample_framing
0x014    ``SYMBOLS``   RO      subcarriers sent on the symbol stream, wraps at 2^32
0x018    ``STALLS``    RO      cycles with the global stall set, wraps at 2^32
0x01C    ``BURSTS``    RO      bursts completed, counted when the beat with
                               ``symbol_last`` has been taken, wraps at 2^32
=======  ============  ======  ===========================================================

Responses:

* A write to ``CONFIG`` while the core runs a burst, or with ``D`` or ``C``
  out of range, is answered with SLVERR and changes nothing.
* A start while the core runs a burst is answered with SLVERR and ignored.
  A start written while ``STATUS[2]`` reads 1 is answered with OKAY and
  dropped.
* A write to a read-only register is answered with SLVERR.
* An access to an address not listed is answered with DECERR; a read
  returns 0.

``CONFIG`` is the software's copy, in the AXI domain. A start copies it into
the core's registers, which are reset only by ``rst_n``, so an AXI reset alone
returns ``CONFIG`` to its reset value while the running burst keeps its
settings. ``ERRORS``, ``SYMBOLS``, ``STALLS`` and ``BURSTS`` are kept in the
core domain and reset only by ``rst_n``.

Ordering
~~~~~~~~

* The slave takes one write at a time, in the order of acceptance; the
  address and data may arrive in either order or together. It takes one read
  at a time. A read and a write can be taken in the same cycle; the read then
  returns the value from before the write. A read taken in a later cycle than
  a write returns the value after the write, for every register (``ERRORS``
  after a clear, ``STATUS`` after a start, ``CONFIG``).
* A write to ``CONFIG`` and a start are both writes, so they are ordered. The
  AXI domain counts the core as running from the cycle it accepts a start, so
  a ``CONFIG`` write after a start is refused even before the core has seen
  the start.
* A write of 1 to an ``ERRORS`` bit in the same core cycle as a new event of
  that flag leaves the flag set: the event wins.
* In the in-flight memories a broadcast read and an update access never meet:
  the slot table gives each cycle to one of them. An update write and a later
  broadcast read of the same word are ordered by the stall rule, which does
  not issue a GX step before its iterate is written.
* An AXI reset ends any AXI transfer in progress without a response; the
  master is expected to be reset with it. A write whose response has not
  been given when ``axi_rst_n`` falls may or may not take effect. A core
  reset alone does not disturb an AXI transfer, and reads then return the
  core's reset values. A read taken before the reset reaches the registers
  may return the values from before it.
* A core reset reaches the units through the synchronizer and two register
  stages. ``sample_ready``, ``estimate_ready`` and the credit outputs fall
  in the cycle in which it reaches them, at most three ``clk`` edges after
  ``rst_n`` falls, and stay low until the core is out of reset; a beat that
  is not taken stays with the sender.
* An AXI reset reaches the register file through the synchronizer and one
  register stage. The AXI ready and valid outputs fall on the first
  ``axi_clk`` edge after ``axi_rst_n`` falls, or on the second if the pin
  falls just before the first, and the ready outputs rise again on the third
  edge after the pin rises.
