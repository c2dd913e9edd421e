Surviving mutants
=================

The sign-off's mutation check changes the RTL in many places and runs each
level's bench on every change. Its runs of both levels listed survivors, which
now have tests of their own or, where no bench could see them, a reason why
the change makes no difference at the level's ports. Each new test was seen to
fail on a copy of the RTL with the change made by hand and to pass on the
RTL, both in Verilator and in the simulator.

Killed by new bench runs
------------------------

==========  ==============================================================  ================
level       change                                                          run
==========  ==============================================================  ================
aeq_tile    ``aeq_tile.sv:262``, the lane-entry compare stuck at 0 for      ``tile_pins``
            entries 0, 6 and 7 (three draws)
aeq_tile    ``aeq_tile.sv:262``, ``last_gram_q[7]`` stuck at 1 in the       ``tile_pins``
            write enable of entry 11
aeq_tile    ``aeq_tile.sv:314``, ``pending_q`` not reset                    ``tile_pins``
aeq_top     ``aeq_update.sv:821``, reciprocals taken as landed in slot 2    ``bursts``
aeq_top     ``aeq_update.sv:290``, bank of slot 0 taken as free             ``bursts``
==========  ==============================================================  ================

``tile_pins`` drives a spare tile, held in the bench beside the DUT, word by
word from the bench: one-word Gram sums of every entry number, odd ones from
lane 0 too, then the six staging words, checked on the tile's memory port,
and an MF op followed by a one-word reset at every offset, after which no
result may leave. Its clock runs in this test alone. The failing lines were,
for instance::

    the tile wrote staging word 0 as fd7a08bdfd7a08bd, expected entries 1 and 0 as fd7a08bdffc00011
    the spare tile sent a result after a one-word reset 8 words behind its op

``bursts`` first runs three bursts of ``middle8_c2`` with no reset between
them (``recip_banks``), so that the update's operand slots and reciprocal banks carry over. In
the second burst the totals of the last message of bundle 0 are held back
200 cycles, until the first message of bundle 1 has taken a bank; in the
third the first vector message waits in the last slot with its totals in
hand. The two changes then give a wrong link beat and a wrong symbol. The
run depends on the present message counts and update latency, so a change
of the schedule may need it tuned again. It then runs four bursts of three
cases (``back_to_back``, ``D`` and ``C`` changing between them), each checked
bit-exact, again with no reset. The two parts share one run, and the AXI
tests ``axi_reset`` and ``errors`` share the run ``axi``, because the
sign-off takes at most twelve runs at a level.

Equivalent at the ports
-----------------------

The top's latest mutation run (``signoff run signoff/aeq_top.toml --only
bench,coverage,mutants``) passed with four survivors. None can change what
the top's ports show in any use that the specification allows:

* 12: tile 1's memory enable stuck at 1. The sequencer sets the write
  enable only with the enable, and the broadcast register is reset, so every
  extra access is a read, and the tile takes read data only in the cycle
  after a read of its own. A reset that falls on a write can let up to two
  extra writes through, but every burst writes each channel-column and Gram
  word before it reads it.
* 94 and 99: ``last_data_q`` of tiles 8 and 9 left out of the reset. The
  reset lasts at least 16 cycles with the stall low and ``op_valid`` reset,
  so zeros flush the eight stages, while the result registers and
  ``pending_q`` stay reset throughout.
* 96: ``phase == PHASE_PROLOGUE`` stuck at 1 in the sequencer's cycle
  count. The frame phase assigns the count after this line, in the prologue
  the condition holds anyway, and in the idle phase the count is already 0.

These arguments were reasoned from the RTL, and the three changed copies
(12, 96, 94 with 99) were run through every bench run with the sign-off's
simulator options, all passing. No formal proof of them was made.

Clock gates of release 1.2
--------------------------

Each clock gate added in release 1.2 was tried with its enable forced on,
the register group then loading on every cycle, in a scratch copy of the
RTL against the unit benches and the top bench's 13 runs. Most were caught
by both. Those that no bench saw are groups read only in the cycle after
they load, so an extra load changes nothing at the ports. Each got a run
that looks inside its unit, and each run was seen to fail with the enable
edited to ``1'b1`` in the file and to pass on the RTL:

=================  ================================================  ===================================
unit               groups that no bench caught                       new run
=================  ================================================  ===================================
chain              ``reduce_in_beat_q``, ``return_in_beat_q``,       ``run_chain_gates.sh``: each gated
                   ``result_q_*``                                    clock pulses only on its loads
update             ``filter_capture_data``,                          ``run_update_hold.sh``: a gated
                   ``iterate_capture_data``                          group never changes while held
register file      ``read_address``, ``s_axi_rdata``                 ``run_regs_hold.sh``: the held
                                                                     copies keep their value
sequencer          the burst settings                                ``run_sequencer_settings.sh``:
                                                                     settings change within a burst
=================  ================================================  ===================================

The top bench missed the return buffer's entry 1 of the chain and the
register file's stall counter too; the chain's and register file's unit
benches catch them. The chain's bank gates, added after these trials,
were tried the same way: with the enable forced on, the chain's unit
bench failed 8 of its 18 runs, and the top bench passed.

The sign-off's mutation check of the top on the gated RTL (``--only
lock,design,bench,coverage,mutants`` of commit ``cb70ceb``, 2026-12-25)
passed with four survivors of the kinds above: 12 (tile 1's memory
enable), 94 and 100 (``last_data_q`` of tiles 8 and 9 left out of the
reset, as 94 and 99 were) and 96 (the prologue phase compare).
