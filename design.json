{
  "top": "sfs",
  "files": [
    "rtl/sfs_clock_mux.sv",
    "rtl/sfs_clock_gate.sv",
    "rtl/sfs_reset_sync.sv",
    "rtl/sfs_clkgen.sv",
    "rtl/sfs_sram_512x64.sv",
    "rtl/sfs_revision.sv",
    "rtl/sfs_regs.sv",
    "rtl/sfs_ingress.sv",
    "rtl/sfs_egress.sv",
    "rtl/sfs_cov_mult.sv",
    "rtl/sfs_cov_lfsr.sv",
    "rtl/sfs_cov_blend.sv",
    "rtl/sfs_cov.sv",
    "rtl/sfs_recip.sv",
    "rtl/sfs_solver_mult.sv",
    "rtl/sfs_solver_unit.sv",
    "rtl/sfs_solver_vscale.sv",
    "rtl/sfs_solver_input.sv",
    "rtl/sfs_solver_schedule7.sv",
    "rtl/sfs_solver_schedule8.sv",
    "rtl/sfs_solver.sv",
    "rtl/sfs_combiner_mult.sv",
    "rtl/sfs_combiner.sv",
    "rtl/sfs_gain_mult.sv",
    "rtl/sfs_gain_divide.sv",
    "rtl/sfs_gain_sqrt.sv",
    "rtl/sfs_gain.sv",
    "rtl/sfs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfs_tb",
    "files": [
      "tb/sfs_tb_pkg.sv",
      "tb/sfs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=sustained",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_port",
      "+test=backpressure",
      "+test=symbols +case=repeat_lost,tones_1,tones_512",
      "+test=startup +case=startup",
      "+test=cases +case=low_level,avg_extremes,avg_coup_9,avg_coup_max",
      "+test=cases +case=strong_group,v_scale,q_floor_after_silent,q_floor_below",
      "+test=silence +case=silence",
      "+test=cases +case=power_spread,defaults,avg_coup_change,sigma_total",
      "+test=sync_stretch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sfs_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sfs_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
