rtl/aeq_pkg.sv
rtl/aeq_reset_sync.sv
rtl/aeq_clock_gate.sv
rtl/aeq_sram_256x64.sv
rtl/aeq_sram_256x128.sv
rtl/aeq_lane.sv
rtl/aeq_tile.sv
rtl/aeq_sequencer.sv
rtl/aeq_chain.sv
rtl/aeq_update_recip.sv
rtl/aeq_update_arith.sv
rtl/aeq_update_symbols.sv
rtl/aeq_update.sv
rtl/aeq_regs.sv
rtl/aeq_top.sv
sim/fakeram_256x64.sv
sim/fakeram_256x128.sv
sim/asap7_cells.sv
tb/aeq_tb_pkg.sv
tb/aeq_tb_axi_master.sv
tb/aeq_tb_stream_source.sv
tb/aeq_tb_symbol_sink.sv
tb/aeq_tb_chain_check.sv
tb/aeq_tb_port_check.sv
tests/chain/aeq_nodes_tb.sv
