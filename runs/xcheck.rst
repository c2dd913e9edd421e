Reset check of the top RTL
==========================

``make xcheck`` simulates the top RTL in four states with its own bench
(``tests/xcheck/aeq_xcheck_tb.sv``). ``clk`` runs at 678 ps and ``axi_clk``
at half that rate with its rising edges on every other rising edge of
``clk``. Both resets are held for their minimum (16 ``clk`` cycles, which is
8 ``axi_clk`` cycles) and released together. From the last reset cycle on,
every control output is sampled in the middle of each ``clk`` cycle and must
be neither x nor z. These are the 1-bit outputs (ready, valid, first, last
and credit of the streams and links, and the AXI ready and valid outputs) and
the AXI responses ``s_axi_bresp`` and ``s_axi_rresp``. The inputs stay idle
(valids and credits low, data 0, every ready input high) for 150 cycles, then
the bench reads ``ID`` over AXI and idles for 250 more cycles. The read must
return 0x4145_5101 with an OKAY response.

Results
-------

=============================================================  ======  ====================================
RTL                                                            result  unknown outputs
=============================================================  ======  ====================================
``rtl/`` when ``aeq_chain.sv`` first landed                    FAIL    ``symbol_last`` in 406 of 406 cycles
a copy of that RTL with ``symbol_last`` reset                  PASS    none, ``ID`` read 0x41455101
``rtl/`` as it stands, in which ``symbol_last`` is reset       PASS    none, ``ID`` read 0x41455101
a copy of it whose ``s_axi_rresp`` has no reset                FAIL    ``s_axi_rresp`` in 155 of 406 cycles
=============================================================  ======  ====================================

Each run takes well under a second.

In the first run ``symbol_last`` was a register of ``aeq_update_symbols``
that loaded only with a beat and had no reset, so it was x from reset until
the first symbol beat left::

    10848 ps: symbol_last is 0x
    symbol_last: unknown in 406 of 406 cycles, first at 10848 ps
    reset check of aeq_top: FAIL (exit 1, log build/checks/xcheck/simulation.log)

The RTL now resets it, and the check passes. The copy that drops the reset
of ``s_axi_rresp`` in ``aeq_regs`` fails until the ID read sets the response
(155 cycles in), which shows that the check sees a lost reset::

    10848 ps: s_axi_rresp is xx
    s_axi_rresp: unknown in 155 of 406 cycles, first at 10848 ps
    reset check of aeq_top: FAIL (exit 1, ...)

Not checked
-----------

Data outputs (``symbol_data``, the link data, ``s_axi_rdata`` outside the
read) are not sampled, nor are the outputs during a burst. A reset of one
domain alone, and resets shorter than the minimum, are not simulated.
