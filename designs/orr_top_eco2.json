{
  "top": "orr_top",
  "files": [
    "build/eco2/src/rtl/common/orr_sync2.sv",
    "build/eco2/src/rtl/common/orr_rst_sync.sv",
    "build/eco2/src/rtl/common/orr_clk_mux.sv",
    "build/eco2/src/rtl/common/orr_clk_gate.sv",
    "build/eco2/src/rtl/lane/lane_capture.sv",
    "build/eco2/src/rtl/lane/lane_ebuf.sv",
    "build/eco2/src/rtl/lane/lane_deskew.sv",
    "build/eco2/src/rtl/lane/lane_correct.sv",
    "build/eco2/src/rtl/lane/lane_estim_path.sv",
    "build/eco2/src/rtl/lane/lane_estim.sv",
    "build/eco2/src/rtl/lane/lane_trim.sv",
    "build/eco2/src/rtl/lane/lane_regs.sv",
    "build/eco2/src/rtl/lane/orr_lane.sv",
    "build/eco2/src/rtl/top/orr_coef_pkg.sv",
    "build/eco2/src/rtl/top/top_assemble.sv",
    "build/eco2/src/rtl/top/top_freeze.sv",
    "build/eco2/src/rtl/top/top_clipmap.sv",
    "build/eco2/src/rtl/top/top_interp.sv",
    "build/eco2/src/rtl/top/top_merge.sv",
    "build/eco2/src/rtl/top/top_out.sv",
    "build/eco2/src/rtl/top/orr_snap_ram.sv",
    "build/eco2/src/rtl/top/top_snap.sv",
    "build/eco2/src/rtl/top/top_align.sv",
    "build/eco2/src/rtl/top/top_regbus.sv",
    "build/eco2/src/rtl/top/top_ahb.sv",
    "build/eco2/src/rtl/top/orr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lane_clk0",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lane_clk1",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lane_clk2",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lane_clk3",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lane_clk4",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lane_clk5",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lane_clk6",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lane_clk7",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orr_tb",
    "files": [
      "build/eco2/src/tb/models/fakeram7_64x256.sv",
      "build/eco2/src/tb/orr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=interp +seed=2",
      "+test=rollback +seed=3",
      "+test=trim_rollback +seed=4",
      "+test=skew +seed=5",
      "+test=restart +seed=6",
      "+test=reset_lane +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_all +seed=9 +verilator+rand+reset+2",
      "+test=regs +seed=10",
      "+test=skew_zero +seed=11",
      "+test=long_run +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/orr_model.py",
  "macros": [
    "fakeram7_64x256",
    "orr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/orr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replacements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
