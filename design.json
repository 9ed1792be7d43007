{
  "top": "afe",
  "files": [
    "rtl/afe_pkg.sv",
    "rtl/afe.sv",
    "rtl/afe_address_table.sv",
    "rtl/afe_clock_gate.sv",
    "rtl/afe_combine.sv",
    "rtl/afe_group_store.sv",
    "rtl/afe_ingress.sv",
    "rtl/afe_issue_window.sv",
    "rtl/afe_metadata_bank.sv",
    "rtl/afe_payload_bank.sv",
    "rtl/afe_register_port.sv",
    "rtl/afe_reset_sync.sv",
    "rtl/afe_return_path.sv",
    "rtl/afe_sequence_queue.sv",
    "rtl/afe_set_below.sv",
    "rtl/afe_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "port": "rst_n",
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
    "top": "afe_tb",
    "files": [
      "tb/afe_ref_model.sv",
      "tb/afe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fold +seed=1",
      "+test=stall +seed=2",
      "+test=full +seed=3",
      "+test=errors +seed=4",
      "+test=csr +seed=5",
      "+test=reset_clk +seed=6",
      "+test=reset_cfg +seed=7",
      "+test=reset_both +seed=8",
      "+test=directed",
      "+test=random +seed=9",
      "+test=fresh_stream +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/afe_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/afe_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}