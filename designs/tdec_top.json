{
  "top": "tdec_top",
  "files": [
    "rtl/common/tdec_pkg.sv",
    "rtl/slice/tdec_slice_pkg.sv",
    "rtl/top/tdec_crossbar.sv",
    "rtl/top/tdec_crossbar_queue.sv",
    "rtl/top/tdec_iteration_control.sv",
    "rtl/top/tdec_register_file.sv",
    "rtl/top/tdec_ring_crossing.sv",
    "rtl/top/tdec_ring_station.sv",
    "rtl/top/tdec_top.sv",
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
    "top": "tdec_tb",
    "files": [
      "tb/tdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 80,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=lte_40",
      "+test=lte_6144",
      "+test=g3_sizes",
      "+test=tbcc",
      "+test=lte_et",
      "+test=lte_mixed",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=workload",
      "+test=drain",
      "+test=g3_tbcc_lte_25,g3_tbcc_lte_26,g3_et,g3_primes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "tdec_slice",
    "tdec_front",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdec_top/config.mk",
    "sdc": [
      "constraints/tdec_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
