{
  "top": "tdec_slice",
  "files": [
    "rtl/common/tdec_pkg.sv",
    "rtl/slice/tdec_slice_pkg.sv",
    "rtl/slice/tdec_acs_array.sv",
    "rtl/slice/tdec_acs_unit.sv",
    "rtl/slice/tdec_chan_fetch.sv",
    "rtl/slice/tdec_exchange_in.sv",
    "rtl/slice/tdec_list_reader.sv",
    "rtl/slice/tdec_llr_unit.sv",
    "rtl/slice/tdec_qpp_walker.sv",
    "rtl/slice/tdec_slice.sv",
    "rtl/slice/tdec_slice_config.sv",
    "rtl/slice/tdec_slice_counter.sv",
    "rtl/slice/tdec_tbcc.sv",
    "rtl/common/tdec_clock_gate.sv",
    "rtl/common/tdec_reset_sync.sv",
    "rtl/common/tdec_sram_128x64.sv",
    "rtl/common/tdec_sram_256x128.sv",
    "rtl/common/tdec_sram_256x64.sv",
    "rtl/common/tdec_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdec_slice/config.mk",
    "sdc": [
      "constraints/tdec_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
