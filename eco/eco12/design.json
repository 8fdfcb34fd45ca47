{
  "top": "scanout_lockstep",
  "files": [
    "build/eco/eco12/src/rtl/scanout_pkg.sv",
    "build/eco/eco12/src/rtl/sync_bit.sv",
    "build/eco/eco12/src/rtl/reset_sync.sv",
    "build/eco/eco12/src/rtl/clock_gate.sv",
    "build/eco/eco12/src/rtl/sram_2p_512x32.sv",
    "build/eco/eco12/src/rtl/sram_1p_256x32.sv",
    "build/eco/eco12/src/rtl/sram_1p_256x64.sv",
    "build/eco/eco12/src/rtl/fetch_a.sv",
    "build/eco/eco12/src/rtl/lanes_a.sv",
    "build/eco/eco12/src/rtl/signature_a.sv",
    "build/eco/eco12/src/rtl/fetch_b.sv",
    "build/eco/eco12/src/rtl/lanes_b.sv",
    "build/eco/eco12/src/rtl/signature_b.sv",
    "build/eco/eco12/src/rtl/video_timing.sv",
    "build/eco/eco12/src/rtl/reg_port.sv",
    "build/eco/eco12/src/rtl/reg_file.sv",
    "build/eco/eco12/src/rtl/cross_checker.sv",
    "build/eco/eco12/src/rtl/scanout_lockstep.sv"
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
      "build/eco/eco12/src/tb/scanout_reference_pkg.sv",
      "build/eco/eco12/src/tb/axi_read_memory.sv",
      "build/eco/eco12/src/tb/register_driver.sv",
      "build/eco/eco12/src/tb/pixel_monitor.sv",
      "build/eco/eco12/src/tb/scanout_lockstep_tb.sv"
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
      "+test=scan",
      "+test=queue_flag +next=telltale"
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
