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

Three lanes
-----------

With ``LANES = 3`` we ran the function steps of both levels on commit
``e51ee22``, as ``make ci-function`` runs them, in a fresh clone with a
build folder of its own and four cores::

    make ci-function BUILD=<folder> SIGNOFF_CORES=4

Both levels passed lock, design, bench, coverage and mutants. The bars are
90% of lines and branches, 26 of 30 mutants and 14 of 20 in control logic.

========  ===============  ==============  ========  ========  ==================
level     lines            branches        mutants   control   survivors
========  ===============  ==============  ========  ========  ==================
aeq_top   1,811 of 1,816   624 of 629      29 of 30  17 of 20  12, 91, 96, 105
aeq_tile  144 of 144       29 of 30        28 of 30  19 of 20  7, 13, 93
========  ===============  ==============  ========  ========  ==================

Two more of the tile's draw (15 and 30, both in a lane's carry-save tree)
were proved equivalent and replaced. The reports' survivor lines were::

    survivor 12 (all): rtl/aeq_sram_256x64.sv:11: u_tile_1.command_pins[73] stuck at 1 at pin ce_in of u_tile_mem_1.u_macro
    survivor 91 (control): rtl/aeq_chain.sv:186: u_chain.descriptor_pending[0] stuck at 1 in 'local_push ? {descriptor_pending[DESCRIPTORS-2:0], 1'b1} : descriptor_pending', in the logic of u_chain.pending_pushed
    survivor 96 (control): rtl/aeq_tile.sv:194: u_tile_0.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_tile_8.last_data_q
    survivor 7 (all): rtl/aeq_tile.sv:262: 'lane_entry[l] == 5'(e)' stuck at 0 as the condition of 'if (lane_entry[l] == 5'(e)) begin', in the logic of g_entry[5].u_gate_entry.enable
    survivor 13 (all): rtl/aeq_lane.sv:268: bit 0 of a constant inverted in 'value[27] ? 17'h10000 : 17'h0ffff', in the logic of g_lane[0].u_lane.data_result
    survivor 93 (control): rtl/aeq_lane.sv:214: g_lane[2].u_lane.accumulate_data_q stuck at 1

Each survivor was made by hand in a copy of its RTL file outside ``rtl/``
and run through the unit bench of its unit, built as the bench's run
script builds it. Three needed a new check. The counts are failed checks
of the tile bench and failed runs of the chain bench.

==============  ==========================================  ==================  ==================
mutant          change                                      bench before        bench after
==============  ==========================================  ==================  ==================
top 12          tile 1's macro enabled in every cycle       tile: 1,673 fail    tile: 1,683 fail
top 91          descriptor count bit 0 set without a push   chain: 18 pass      chain: 18 of 18
                                                                                fail
top 96, 105     ``last_data_q`` of tiles 8 and 9 left out   tile: pass          tile: 7 fail
                of the reset
tile 7          lane 2 never stages entry 5                 tile: 394 fail      tile: 418 fail
tile 13         lane 0 clamps a low data result at          tile: 386 fail      tile: 383 fail
                ``17'h10001``
tile 93         lane 2's data accumulator loads in every    tile: pass          tile: 300 fail
                cycle
==============  ==========================================  ==================  ==================

96 and 105 are the kind that 94 and 99 were at two lanes. The core reset
flushes ``last_data_q`` at the top, but the tile's own rule allows a reset
of one word, after which no result may leave. The tile bench now ends with
one-word resets behind a one-word MF op at offsets 0 to 11, after a run
without a reset that must see all three results. On the changed copy a
reset 1 to 7 words behind the op let all three results out.

93 forces lane 2's data accumulator gate on. The sequencer's MF and GX
steps are unbroken, so the extra loads fall on words after the last op,
and the tile reads the sum at the edge where the first of them lands. The
tile bench now puts an idle word between two ops of a sum, one op in ten,
and such a word must leave the data accumulator alone. On the changed copy
300 results were wrong.

91 came in with the chain's thermometer count of waiting descriptors
(``bca313b``). The mutant sets bit 0 in every cycle without a push, so the
count reads one too many. Only bit 0 reaches the ports, through the result
take, and no tile result arrives without a message, so no input at the
pins can show it. The chain bench now compares ``descriptor_pending`` in
every cycle with the thermometer code of the messages it has issued and not
yet seen taken. On the changed copy every run failed from cycle 21 on::

    cycle 21: descriptor count 0001 with 0 messages waiting

12, 7 and 13 were caught by the tile bench as it stood. Its idle words
carry random write enables and addresses, so a macro enabled in every cycle
writes them. Its Gram passes put estimates in the lanes past a row's four
users, where the sequencer puts zeros, and staging word 2 is written after
the pass that stages entry 5 from lane 2 and before the next row stages it
again. The top bench's spare tile (``tile_pins``) also stages entry 5 from
lane 2, but at three lanes a later sum from lane 0 overwrites it. Its
extreme bundles saturate lane 0 low.

The three new checks pass on the RTL and were also seen to fail in the
simulator, with the same counts for 91 (18 of 18) and the one-word resets
(7 of 13), and 301 results for 93.

Two-lane sizes in the unit benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile bench ran users 0, 7 and 11. At two lanes they take their diagonal
from lanes 0, 1 and 1, but at three lanes all three take it from lane 0, so
the paths from lanes 1 and 2 into the diagonal register went unchecked. A
copy that takes the diagonal from lane 0 alone passed the bench. Each
scenario now takes the highest user whose diagonal comes from its own lane
(11, 9 and 10 at three lanes, whose estimates come from lanes 2, 0 and 1),
and the same copy fails 4 results. The results field of the bench's word
items was three results wide and is now ``LANES`` wide. The chain,
sequencer, update and register benches take their sizes from the package.
At three lanes the chain's stall test fills 24 of the 32 local beats where
it filled all of them at two, which its check does not need.

``make ci-unit`` then passed 9 of 9.

Not run or not changed
~~~~~~~~~~~~~~~~~~~~~~

The sign-off runs no unit bench, so its survivors stay as listed. No formal
proof was made that they change nothing at the top's ports. Gate-level
simulation and the later sign-off checks were not run. ``tile_pins`` lies in
the locked testbench and was left as it was written for two lanes. A first
run in the working checkout overlapped three commits to the chain, the
sequencer and the top and is not counted.

Release 2.1
-----------

The RTL mends of release 2.1 (``rtl_mends.rst``) went through ``make
ci-function`` on ``2f40c34`` in the working checkout and through both
levels' whole sign-off runs in the release run of ``6ecf62b``
(``release.rst``, ninth run). Both draws gave the same rates as release
2.0, 29 of 30 at the top (17 of 20 in control logic) and 28 of 30 in the
tile (19 of 20), with survivors of the kinds above:

::

    survivor 12 (all): rtl/aeq_sram_256x64.sv:11: u_tile_1.command_pins[73] stuck at 1 at pin ce_in of u_tile_mem_1.u_macro
    survivor 91 (control): rtl/aeq_chain.sv:186: u_chain.descriptor_pending[0] stuck at 1 in ...
    survivor 97 (control): rtl/aeq_tile.sv:194: u_tile_0.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_tile_8.last_data_q
    survivor 106 (control): rtl/aeq_tile.sv:194: u_tile_0.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_tile_9.last_data_q

97 and 106 are the mutants that were 96 and 105 in release 2.0's draw,
whose numbers moved with the new RTL, and the tile's survivors 7, 13 and
93 are those of release 2.0. The unit-bench checks above stand for them,
and ``make ci-unit`` passed 9 of 9 on ``6ecf62b``; the changed copies were
not built again. Each new bench of ``rtl_mends.rst`` was seen to fail on
release 2.0's RTL, and hand-made mutants of the chain's changed lines were run
through the chain's unit bench: 12 of 15 failed it, and the other three
differ only in the head row of the bank just read, which is not used in
the next cycle.
