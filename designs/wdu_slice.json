{
  "top": "wdu_slice",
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
    "rtl/slice/wdu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "chain_in_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "wdu_slice_tb",
    "files": [
      "tb/wdu_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=bad_width",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wdu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wdu_slice/config.mk",
    "sdc": [
      "constraints/wdu_slice.sdc"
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
