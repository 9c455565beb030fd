rtl/sfs_clock_gate.sv
tests/sim/sg13g2_cells.sv
rtl/sfs_cov.sv
rtl/sfs_cov_blend.sv
rtl/sfs_cov_lfsr.sv
rtl/sfs_cov_mult.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/unit/cov/tb_cov.sv
