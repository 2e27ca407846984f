{
  "top": "meerkat_wrf",
  "files": [
    "rtl/meerkat_wrf.v",
    "rtl/wrf_footprint.v",
    "rtl/wrf_tags.v",
    "rtl/wrf_fill.v",
    "rtl/wrf_gather.v",
    "rtl/wrf_merge.v",
    "rtl/wrf_regs.v",
    "rtl/wrf_sram_256x128.v",
    "rtl/wrf_async_fifo.v",
    "rtl/wrf_sync.v",
    "rtl/wrf_reset_sync.v",
    "rtl/wrf_filter.v",
    "rtl/wrf_window.v",
    "rtl/wrf_hfilter.v",
    "rtl/wrf_coeff.v",
    "rtl/wrf_rowbuf.v",
    "rtl/wrf_vfilter.v",
    "rtl/wrf_outq.v",
    "rtl/wrf_sram_64x256.v",
    "rtl/wrf_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_lite",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lite_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meerkat_wrf_tb",
    "files": [
      "tb/wrf_tb_handshake_check.sv",
      "tb/wrf_tb_axi_memory.sv",
      "tb/meerkat_wrf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=stalls +seed=7",
      "+test=edges",
      "+test=shear",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_lite",
      "+test=registers",
      "+test=cache",
      "+test=pressure"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wrf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "wrf_filter"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/meerkat_wrf/config.mk",
    "sdc": [
      "constraints/meerkat_wrf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
