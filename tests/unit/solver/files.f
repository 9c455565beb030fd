tests/sim/sg13g2_cells.sv
rtl/sfs_clock_gate.sv
rtl/sfs_solver.sv
rtl/sfs_solver_input.sv
rtl/sfs_solver_schedule7.sv
rtl/sfs_solver_schedule8.sv
rtl/sfs_solver_unit.sv
rtl/sfs_solver_mult.sv
rtl/sfs_solver_vscale.sv
rtl/sfs_recip.sv
tests/unit/solver/sfs_solver_tb.sv
tests/unit/solver/sfs_solver_unit_tb.sv
