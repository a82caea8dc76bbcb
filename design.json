{
  "top": "seq_top",
  "files": [
    "rtl/seq_pkg.sv",
    "rtl/seq_clock_gate.sv",
    "rtl/seq_reset_sync.sv",
    "rtl/seq_slice.sv",
    "rtl/seq_slice_arbiter.sv",
    "rtl/seq_slice_banks.sv",
    "rtl/seq_slice_fifo.sv",
    "rtl/seq_slice_gap.sv",
    "rtl/seq_slice_input.sv",
    "rtl/seq_slice_output.sv",
    "rtl/seq_slice_release.sv",
    "rtl/seq_slice_window.sv",
    "rtl/seq_slice_write_buffer.sv",
    "rtl/seq_sram.sv",
    "rtl/seq_sync.sv",
    "rtl/seq_tie.sv",
    "rtl/seq_top.sv",
    "rtl/seq_top_apb.sv",
    "rtl/seq_top_dispatch.sv",
    "rtl/seq_top_ingress.sv",
    "rtl/seq_top_merge.sv",
    "rtl/seq_top_regs.sv",
    "rtl/seq_top_relay.sv",
    "rtl/seq_top_retransmit.sv",
    "rtl/seq_top_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seq_tb",
    "files": [
      "model/seq_model_pkg.sv",
      "tb/seq_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=pairs +seed=2",
      "+test=latency +seed=3",
      "+test=window +seed=4",
      "+test=gaps +seed=5",
      "+test=restart +seed=6",
      "+test=backpressure +seed=7",
      "+test=apb +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_apb +seed=10",
      "+test=reset_both +seed=11",
      "+test=far_edge +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/seq_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "seq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "sdc/seq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
