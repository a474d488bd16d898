{
  "top": "kericho_wdu",
  "files": [
    "rtl/wdu_pkg.sv",
    "rtl/common/wdu_clock_gate.sv",
    "rtl/common/wdu_reset_sync.sv",
    "rtl/common/wdu_sram_256x128.sv",
    "rtl/common/wdu_sram_256x64.sv",
    "rtl/common/wdu_sync.sv",
    "rtl/slice/wdu_activation_store.sv",
    "rtl/slice/wdu_align_buffer.sv",
    "rtl/slice/wdu_bank_store.sv",
    "rtl/slice/wdu_bit_pointer.sv",
    "rtl/slice/wdu_chain_port.sv",
    "rtl/slice/wdu_decoder.sv",
    "rtl/slice/wdu_dot_product.sv",
    "rtl/slice/wdu_extractor.sv",
    "rtl/slice/wdu_funnel.sv",
    "rtl/slice/wdu_header_unit.sv",
    "rtl/slice/wdu_payload_reader.sv",
    "rtl/slice/wdu_slice.sv",
    "rtl/top/kericho_wdu.sv",
    "rtl/top/wdu_activation_ingress.sv",
    "rtl/top/wdu_bf16_scale.sv",
    "rtl/top/wdu_core_regs.sv",
    "rtl/top/wdu_register_ring.sv",
    "rtl/top/wdu_reset_control.sv",
    "rtl/top/wdu_result_fifo.sv",
    "rtl/top/wdu_result_unit.sv",
    "rtl/top/wdu_ring_stop.sv",
    "rtl/top/wdu_scale_store.sv",
    "rtl/top/wdu_sequencer.sv",
    "rtl/top/wdu_weight_ingress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kericho_wdu_tb",
    "files": [
      "tb/kericho_wdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=slice_order",
      "+test=core_reset",
      "+test=core_reset_results",
      "+test=ring_reset",
      "+test=bad_width",
      "+test=backpressure",
      "+test=earliest",
      "+test=registers",
      "+test=reset_ring_access"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wdu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "wdu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kericho_wdu/config.mk",
    "sdc": [
      "constraints/kericho_wdu.sdc"
    ]
  },
  "goal": {
    "figure": "mac_rate_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
