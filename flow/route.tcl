source flow/load.tcl

# DESIGN
read_db $::env(RESULTS_DIR)/5_hold.odb
set ::clock_tree_built 1
source flow/design.tcl
source flow/clock_report.tcl
source flow/reports.tcl
source flow/ties.tcl
source flow/ports.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]
keep_tie_nets
set reports $::env(REPORTS_DIR)

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5 and the clock trunk on its own layers. TopMetal1 holds the supply
# straps and TopMetal2 is the chip's.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
foreach adjustment $::env(ROUTING_LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layer share
    set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
# The last tracks of a few gcells at the mouth of the west pair's channel are over the adjusted
# capacity, with free tracks left; the report lists them.
set congestion_file $reports/6_route_congestion.rpt
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion

# REPAIR ON GLOBAL ROUTES
# Routed wires go round the macros, which the placement's estimates only guess at. Setup and the
# limits are repaired on the global routes, hold after them, and the touched nets are routed again.
# Setup repair here sizes, swaps and buffers but moves no cells: left free, it took cells off the rails
# that it ranked as sagging most, across a macro to the nearest free rows, 240 um away.
estimate_parasitics -global_routing
report_slack "global route"
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -sequence $::env(ROUTED_SETUP_MOVES)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
keep_port_buffers
# The delay cells that hold repair puts before the SRAM inputs have slow edges; the SRAM's own slew
# limit there is 0.6 ns.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
tie_constant_loads
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion
estimate_parasitics -global_routing
report_slack "global route repaired"
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 50 -format end > $reports/6_route_grt_ends.rpt

# ANTENNAS
repair_antennas $::env(ANTENNA_CELL) -ratio_margin 10
check_placement -verbose

# FILL
# Plain filler cells, placed before detailed routing so that the router sees them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
set drc_file $reports/6_route_drc.rpt
detailed_route -output_drc $drc_file {*}$::env(DETAILED_ROUTE_ARGS)

# CHECKS
set antenna_count [check_antennas -report_file $reports/6_route_antenna.rpt]
set stream [open $drc_file]
set drc_count [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "router violations: $drc_count, antenna violations: $antenna_count"
check_placement -verbose

# OUTPUT
# Written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/6_route.def
write_verilog $::env(RESULTS_DIR)/6_route.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_route.spef
read_corner_parasitics $::env(RESULTS_DIR)/6_route.spef
report_design_area
report_clock_sinks $reports/6_route_clock.rpt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 3 -fields {slew capacitance fanout} \
    > $reports/6_route_setup.rpt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 50 -format end > $reports/6_route_ends.rpt
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 50 -format end \
        > $reports/6_route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_limits.rpt
report_slack "extracted"
