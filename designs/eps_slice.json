{
  "top": "eps_slice",
  "files": [
    "rtl/common/eps_clock_gate.sv",
    "rtl/common/eps_sram_256x128.sv",
    "rtl/common/eps_sram_256x32.sv",
    "rtl/slice/eps_slice_pending.sv",
    "rtl/slice/eps_slice_decode.sv",
    "rtl/slice/eps_slice_bank.sv",
    "rtl/slice/eps_slice_context.sv",
    "rtl/slice/eps_slice_insert.sv",
    "rtl/slice/eps_slice_crossbar.sv",
    "rtl/slice/eps_slice_complete.sv",
    "rtl/slice/eps_slice_table.sv",
    "rtl/slice/eps_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eps_slice/config.mk",
    "sdc": [
      "constraints/eps_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}