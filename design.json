{
  "top": "galley_me",
  "files": [
    "rtl/galley_me_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/stream_input.sv",
    "rtl/gradient_unit.sv",
    "rtl/window_writer.sv",
    "rtl/window_bank.sv",
    "rtl/cost_lane.sv",
    "rtl/bank_cluster.sv",
    "rtl/reference_block.sv",
    "rtl/cost_tree.sv",
    "rtl/winner_compare.sv",
    "rtl/vector_ram.sv",
    "rtl/vector_store.sv",
    "rtl/candidate_generator.sv",
    "rtl/sequencer.sv",
    "rtl/register_file.sv",
    "rtl/config_port.sv",
    "rtl/stream_output.sv",
    "rtl/galley_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galley_me_tb",
    "files": [
      "tb/cfg_master.sv",
      "tb/luma_source.sv",
      "tb/tvec_source.sv",
      "tb/result_sink.sv",
      "tb/galley_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stalls +case=stalls",
      "+test=fade +case=fade",
      "+test=edges +case=edges",
      "+test=conflict +case=conflict",
      "+test=mismatch +case=mismatch",
      "+test=core_reset,reset_access +case=core_reset,reset_access",
      "+test=cfg_reset +case=cfg_reset",
      "+test=enable,late_clear,restart +case=enable,late_clear,restart",
      "+test=registers +case=registers",
      "+test=idle +case=idle",
      "+test=weak +case=weak"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/galley_me_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth.mk",
    "sdc": [
      "constraints/galley_me_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}