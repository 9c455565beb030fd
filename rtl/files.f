rtl/sfs_clock_mux.sv
rtl/sfs_clock_gate.sv
rtl/sfs_reset_sync.sv
rtl/sfs_clkgen.sv
rtl/sfs_sram_512x64.sv
rtl/sfs_revision.sv
rtl/sfs_regs.sv
rtl/sfs_ingress.sv
rtl/sfs_egress.sv
rtl/sfs_cov_mult.sv
rtl/sfs_cov_lfsr.sv
rtl/sfs_cov_blend.sv
rtl/sfs_cov.sv
rtl/sfs_recip.sv
rtl/sfs_solver_mult.sv
rtl/sfs_solver_unit.sv
rtl/sfs_solver_vscale.sv
rtl/sfs_solver_input.sv
rtl/sfs_solver_schedule7.sv
rtl/sfs_solver_schedule8.sv
rtl/sfs_solver.sv
rtl/sfs_combiner_mult.sv
rtl/sfs_combiner.sv
rtl/sfs_gain_mult.sv
rtl/sfs_gain_divide.sv
rtl/sfs_gain_sqrt.sv
rtl/sfs_gain.sv
rtl/sfs.sv
