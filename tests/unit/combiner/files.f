rtl/sfs_clock_gate.sv
tests/sim/sg13g2_cells.sv
rtl/sfs_combiner.sv
rtl/sfs_combiner_mult.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/unit/combiner/tb_combiner.sv
