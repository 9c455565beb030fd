tests/sim/sg13g2_cells.sv
rtl/sfs_clock_gate.sv
rtl/sfs_gain_mult.sv
rtl/sfs_gain_sqrt.sv
rtl/sfs_gain_divide.sv
rtl/sfs_gain.sv
tests/unit/gain/sfs_gain_tb.sv
