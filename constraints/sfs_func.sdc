# SPEED GRADE
# One layout serves two grades of the chip: clk_core at 120 MHz (grade 120) and at 133.33 MHz (grade 133).
# The grade comes from the sign-off configuration's mode, or from the environment in the flow's and the
# checks' sessions. Everything but the periods and the two budgets derived from the core period below is
# kept in nanoseconds at both grades.
if {[info exists ::SFS_GRADE]} {
    set sfs_grade $::SFS_GRADE
} elseif {[info exists ::env(SFS_GRADE)]} {
    set sfs_grade $::env(SFS_GRADE)
} else {
    error "SFS_GRADE is not set: give 120 or 133"
}
switch -- $sfs_grade {
    120 { set core_period 8.333 }
    133 { set core_period 7.5 }
    default { error "SFS_GRADE is $sfs_grade: give 120 or 133" }
}
# Half a core period: 4.0 ns at grade 120 (4.1665, rounded down as before) and 3.75 ns at grade 133.
set half_core [expr {$sfs_grade == 120 ? 4.0 : 3.75}]

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_half and clk_qtr are the outputs of the sfs_clkgen clock gates. The gate cell has no arc from its
# enable to its output, so their latency follows the clock path through the mux and the gate alone.
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_clkgen.u_gate_half.u_cell/GCLK]
# Divide-by-4 on the third gate, with the same high phase as clk_core.
create_generated_clock -name clk_qtr -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins u_clkgen.u_gate_qtr.u_cell/GCLK]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5 [get_clocks clk_half]
set_clock_uncertainty -setup 1.0 [get_clocks clk_qtr]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: the clock mux passes clk_core and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take their functional data input.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set half_arrival [at_mean_arrival clk_half]
set qtr_arrival [at_mean_arrival clk_qtr]

# INGRESS (clk_qtr)
set ingress_inputs [get_ports {in_valid in_data[*] in_tone[*]}]
set_input_delay {*}$qtr_arrival -max 15.0 $ingress_inputs
set_input_delay {*}$qtr_arrival -min 0.0 $ingress_inputs
set_output_delay {*}$qtr_arrival -max 14.0 [get_ports in_ready]
set_output_delay {*}$qtr_arrival -min 0.0 [get_ports in_ready]

# EGRESS (clk_qtr)
set egress_outputs [get_ports {out_valid out_data[*] out_tone[*] out_gain[*]}]
set_output_delay {*}$qtr_arrival -max 14.0 $egress_outputs
set_output_delay {*}$qtr_arrival -min 0.0 $egress_outputs
set_input_delay {*}$qtr_arrival -max 15.0 [get_ports out_ready]
set_input_delay {*}$qtr_arrival -min 0.0 [get_ports out_ready]

# REGISTER PORT (clk_half)
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
                           s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$half_arrival -max 9.0 $axi_inputs
set_input_delay {*}$half_arrival -min 0.0 $axi_inputs
set_output_delay {*}$half_arrival -max 8.0 $axi_outputs
set_output_delay {*}$half_arrival -min 0.0 $axi_outputs

# s_axi_aresetn also clears the phase counter's reset synchronizer together with rst_n. That clear is
# asynchronous to clk_core and released through the synchronizer, so it is bounded by the 9 ns port budget
# plus 3 ns inside the block instead of being timed at a clk_half to clk_core edge pair.
set_max_delay -ignore_clock_latency -from [get_ports s_axi_aresetn] -to [get_cells u_clkgen.u_sync_phase.*] 12.0
# The synchronizer takes up the release, so no hold check applies to the clear.
set_false_path -hold -from [get_ports s_axi_aresetn] -to [get_cells u_clkgen.u_sync_phase.*]

# CLOCK AND CONTROL
# sync_in is launched by a clk_core register of the chip and captured by an ordinary clk_core register
# at the next rising edge. 4.0 ns are left to the chip's wiring at both grades, since the wiring does not
# shrink with the period.
set_input_delay {*}$core_arrival -max 4.0 [get_ports sync_in]
set_input_delay {*}$core_arrival -min 0.0 [get_ports sync_in]

# rst_n is asserted asynchronously and released through the reset synchronizers, so no clock edge
# applies to it. Half a core period keeps its assertion at every synchronizer within one core cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $half_core
# The synchronizers take up the release, so no hold check applies to rst_n.
set_false_path -hold -from [get_ports rst_n]

# TEST
# The chip leaves the scan pins idle in functional mode. After stitching they reach the first and last flop of
# each chain, so they keep half a core period each way and every port stays timed in both modes.
set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set_input_delay {*}$core_arrival -max $half_core $scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $scan_inputs
set_output_delay {*}$core_arrival -max $half_core $scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $scan_outputs
