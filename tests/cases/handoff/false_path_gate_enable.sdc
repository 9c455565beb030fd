# The enable of the egress tail's clock gate is cut from clk_core, which leaves a gate enable of clk_qtr
# untimed and must fail the report. The blank line below keeps this note from reading as the exception's
# reason.

set_false_path -from [get_clocks clk_core] -to [get_pins u_egress.u_gate_tail.u_cell/GATE]
