{
  "top": "gdc_top",
  "files": [
    "rtl/gdc_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clk_rst.sv",
    "rtl/pll_ctrl.sv",
    "rtl/ahb_regs.sv",
    "rtl/settings_rx.sv",
    "rtl/isp_rx.sv",
    "rtl/line_buffer.sv",
    "rtl/warp_lane.sv",
    "rtl/bank_xbar.sv",
    "rtl/out_bank.sv",
    "rtl/tile_ctrl.sv",
    "rtl/tile_drain.sv",
    "rtl/gdc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gdc_tb",
    "files": [
      "tb/gdc_model_pkg.sv",
      "tb/gdc_tb_isp.sv",
      "tb/gdc_tb_axi_memory.sv",
      "tb/gdc_tb_ahb_master.sv",
      "tb/gdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +pll_lock_ns=200",
      "+test=r1_zero +pll_lock_ns=200",
      "+test=r1_plus2 +pll_lock_ns=200",
      "+test=r1_minus2 +pll_lock_ns=200",
      "+test=r1_half +pll_lock_ns=200",
      "+test=stalls +pll_lock_ns=200",
      "+test=reset_core +seed=2 +pll_lock_ns=200",
      "+test=reset_fabric +pll_lock_ns=200",
      "+test=settings +pll_lock_ns=200",
      "+test=rotated +pll_lock_ns=200",
      "+test=idle +pll_lock_ns=200",
      "+test=tall +pll_lock_ns=200"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gdc_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "pll_core"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gdc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mpix_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
