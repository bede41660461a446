{
  "top": "tdec_front",
  "files": [
    "rtl/common/tdec_pkg.sv",
    "rtl/front/tdec_front.sv",
    "rtl/front/tdec_front_collect.sv",
    "rtl/front/tdec_front_crc.sv",
    "rtl/front/tdec_front_layout.sv",
    "rtl/front/tdec_front_loadbus.sv",
    "rtl/front/tdec_front_loader.sv",
    "rtl/front/tdec_front_prime.sv",
    "rtl/front/tdec_front_qpp.sv",
    "rtl/front/tdec_front_qpp_rom.sv",
    "rtl/front/tdec_front_reader.sv",
    "rtl/front/tdec_front_stage.sv",
    "rtl/front/tdec_front_tail.sv",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdec_front/config.mk",
    "sdc": [
      "constraints/tdec_front.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
