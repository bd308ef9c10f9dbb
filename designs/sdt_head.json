{
  "top": "sdt_head",
  "files": [
    "rtl/sdt_pkg.sv",
    "rtl/sdt_coef_pkg.sv",
    "rtl/sdt_sync.sv",
    "rtl/sdt_reset_sync.sv",
    "rtl/sdt_reset_clocked.sv",
    "rtl/sdt_clock_gate.sv",
    "rtl/sdt_sram_1p.sv",
    "rtl/sdt_sram_2p.sv",
    "rtl/sdt_pixel_in.sv",
    "rtl/sdt_front_end.sv",
    "rtl/sdt_comb_finder.sv",
    "rtl/sdt_zone_tracker.sv",
    "rtl/sdt_residual_window.sv",
    "rtl/sdt_resampler.sv",
    "rtl/sdt_deficit_integrator.sv",
    "rtl/sdt_event_out.sv",
    "rtl/sdt_head_regs.sv",
    "rtl/sdt_head.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "shimla_sdt_tb",
    "files": [
      "rtl/sdt_rev_pkg.sv",
      "rtl/sdt_sync_clear.sv",
      "rtl/sdt_ahb_port.sv",
      "rtl/sdt_host_fanout.sv",
      "rtl/sdt_event_merge.sv",
      "rtl/sdt_mbist.sv",
      "rtl/sdt_tap.sv",
      "rtl/shimla_sdt.sv",
      "tb/sdt_model_pkg.sv",
      "tb/shimla_sdt_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_head0",
    "plusargs": [
      "+test=workload",
      "+test=range",
      "+test=marks",
      "+test=streak",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=stop",
      "+test=bist",
      "+test=tap",
      "+test=regs",
      "+test=merge",
      "+test=bist_race"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sdt_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sdt_head/config.mk",
    "sdc": [
      "flow/constraints/sdt_head/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
