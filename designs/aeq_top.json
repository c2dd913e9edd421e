{
  "top": "aeq_top",
  "files": [
    "rtl/aeq_pkg.sv",
    "rtl/aeq_reset_sync.sv",
    "rtl/aeq_clock_gate.sv",
    "rtl/aeq_sram_256x64.sv",
    "rtl/aeq_sram_256x128.sv",
    "rtl/aeq_lane.sv",
    "rtl/aeq_tile.sv",
    "rtl/aeq_sequencer.sv",
    "rtl/aeq_chain.sv",
    "rtl/aeq_update_arith.sv",
    "rtl/aeq_update_recip.sv",
    "rtl/aeq_update_symbols.sv",
    "rtl/aeq_update.sv",
    "rtl/aeq_regs.sv",
    "rtl/aeq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "axi_clk",
      "period_ns": 1.356,
      "target_ns": 1.356
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aeq_tb",
    "files": [
      "tb/aeq_tb_pkg.sv",
      "tb/aeq_tb_axi_master.sv",
      "tb/aeq_tb_stream_source.sv",
      "tb/aeq_tb_symbol_sink.sv",
      "tb/aeq_tb_link_upstream.sv",
      "tb/aeq_tb_link_downstream.sv",
      "tb/aeq_tb_chain_check.sv",
      "tb/aeq_tb_port_check.sv",
      "tb/aeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=single",
      "+test=head",
      "+test=tail",
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=backpressure +seed=3",
      "+test=links",
      "+test=burst_end",
      "+test=axi",
      "+test=events",
      "+test=resets",
      "+test=bursts"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/aeq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "aeq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aeq_top.tcl",
    "sdc": [
      "constraints/aeq_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarrier_cycles",
    "claimed": 21.33
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
