{
  "top": "wrf_filter",
  "files": [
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
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "meerkat_wrf_tb",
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
    "instance": "dut.u_filter0",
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
  "spec": "doc/plan.rst",
  "model": "model/wrf_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wrf_filter/config.mk",
    "sdc": [
      "constraints/wrf_filter.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
