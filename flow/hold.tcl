source flow/load.tcl

# DESIGN
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source flow/design.tcl
source flow/clock_report.tcl
source flow/reports.tcl
source flow/ties.tcl
source flow/ports.tcl
set block [ord::get_db_block]
keep_tie_nets

# HOLD REPAIR
# Both corners are loaded, so every end is repaired to the margin at the slow and the fast corner.
# The SRAM data and address inputs need the most, since their clocks come early.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
keep_port_buffers
# The delay cells before the SRAM inputs have slow edges; the SRAM's own slew limit there is 0.6 ns.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
tie_constant_loads
detailed_placement
check_placement -verbose

# REPORTS
global_connect
estimate_parasitics -placement
report_design_area
set reports $::env(REPORTS_DIR)
report_clock_sinks $reports/5_hold_clock.rpt
set hold_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(HOLD_CELL) && ![string match spare_* [$inst getName]]} {
        incr hold_cells
    }
}
puts "delay cells: $hold_cells"
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 3 -fields {slew capacitance} \
        > $reports/5_hold_$corner.rpt
    report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 50 -format end \
        > $reports/5_hold_${corner}_ends.rpt
}
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 50 -format end > $reports/5_hold_setup.rpt
report_slack "hold repair"

# OUTPUT
write_db $::env(RESULTS_DIR)/5_hold.odb
write_def $::env(RESULTS_DIR)/5_hold.def
