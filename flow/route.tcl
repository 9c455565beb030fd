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

# CLOCK TRUNKS
# Where the signals fill the upright tracks beside an SRAM, the negotiation moves a trunk wire of
# double width and spacing out of the way, as far as round the die's margin. A trunk net whose route
# is more than a quarter and 100 um longer than its route on a die without signals takes that route
# back, and the nets around it give way. Beside u_cov_mem3 they go round by the die's margin, where
# some 60 gcell edges then end over the adjusted capacity, all with free tracks.
proc read_routes {file {names {}}} {
    set routes [dict create]
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[llength $line] == 6} {
            if {$keep} {
                dict lappend routes $name $line
            }
        } elseif {$line ni {( )}} {
            set name $line
            set keep [expr {[llength $names] == 0 || [dict exists $names $name]}]
        }
    }
    close $stream
    return $routes
}
proc route_length {segments} {
    set length 0
    foreach segment $segments {
        lassign $segment x1 y1 layer1 x2 y2 layer2
        set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    return [ord::dbu_to_microns $length]
}
set alone_routes [read_routes $::env(RESULTS_DIR)/5_clock_routes.segs]
set routed_file $::env(RESULTS_DIR)/6_route_first.segs
write_global_route_segments $routed_file
set routed_routes [read_routes $routed_file $alone_routes]
file delete $routed_file
set taken_file $::env(RESULTS_DIR)/6_route_clock_taken.segs
set stream [open $taken_file w]
set taken 0
dict for {name segments} $alone_routes {
    if {![dict exists $routed_routes $name]} {
        continue
    }
    set alone [route_length $segments]
    set routed [route_length [dict get $routed_routes $name]]
    if {$routed > 1.25 * $alone + 100} {
        puts [format "clock trunk %s: %.0f um routed, %.0f um alone" $name $routed $alone]
        puts $stream "$name\n(\n[join $segments \n]\n)"
        incr taken
    }
}
close $stream
if {$taken > 0} {
    read_global_route_segments $taken_file
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion
}
puts "clock trunk nets given their own routes back: $taken"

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
