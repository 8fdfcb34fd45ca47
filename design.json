{
  "top": "scanout_lockstep",
  "files": [
    "rtl/scanout_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/fetch_a.sv",
    "rtl/lanes_a.sv",
    "rtl/signature_a.sv",
    "rtl/fetch_b.sv",
    "rtl/lanes_b.sv",
    "rtl/signature_b.sv",
    "rtl/video_timing.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/cross_checker.sv",
    "rtl/scanout_lockstep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.417,
      "target_ns": 8.417
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "scanout_lockstep_tb",
    "files": [
      "tb/scanout_reference_pkg.sv",
      "tb/axi_read_memory.sv",
      "tb/register_driver.sv",
      "tb/pixel_monitor.sv",
      "tb/scanout_lockstep_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=inject",
      "+test=short",
      "+test=trail",
      "+test=palette",
      "+test=flip",
      "+test=axi",
      "+test=overflow",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/line.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}