{
  "top": "daroca_eps",
  "files": [
    "rtl/common/eps_clock_gate.sv",
    "rtl/common/eps_sram_256x128.sv",
    "rtl/common/eps_sram_256x32.sv",
    "rtl/common/eps_sync.sv",
    "rtl/common/eps_reset_sync.sv",
    "rtl/common/eps_test_mux.sv",
    "rtl/common/eps_sram_256x64.sv",
    "rtl/common/eps_regfile_64x64.sv",
    "rtl/slice/eps_slice_pending.sv",
    "rtl/slice/eps_slice_decode.sv",
    "rtl/slice/eps_slice_bank.sv",
    "rtl/slice/eps_slice_context.sv",
    "rtl/slice/eps_slice_insert.sv",
    "rtl/slice/eps_slice_crossbar.sv",
    "rtl/slice/eps_slice_complete.sv",
    "rtl/slice/eps_slice_table.sv",
    "rtl/slice/eps_slice.sv",
    "rtl/top/eps_commit.sv",
    "rtl/top/eps_core_reset.sv",
    "rtl/top/eps_desc_buffer.sv",
    "rtl/top/eps_dispatch.sv",
    "rtl/top/eps_gated_register.sv",
    "rtl/top/eps_nexthop.sv",
    "rtl/top/eps_output.sv",
    "rtl/top/eps_regport.sv",
    "rtl/top/eps_reorder.sv",
    "rtl/top/eps_round_robin.sv",
    "rtl/top/eps_write_arbiter.sv",
    "rtl/top/daroca_eps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "daroca_eps_tb",
    "files": [
      "tb/model/eps_model_pkg.sv",
      "tb/model/eps_model_slice.sv",
      "tb/model/eps_model.sv",
      "tb/daroca_eps_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=commit_bound",
      "+test=commit_accept",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=backpressure",
      "+test=errors",
      "+test=long_list",
      "+test=long_walks",
      "+test=regport",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/eps_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "eps_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/daroca_eps/config.mk",
    "sdc": [
      "constraints/daroca_eps.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_entries_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}