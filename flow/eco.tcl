source flow/load.tcl

# DESIGN
read_db $::env(RESULTS_DIR)/6_route.odb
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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
foreach adjustment $::env(ROUTING_LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layer share
    set_global_routing_layer_adjustment $layer $share
}

# Each net's pins and their places, to find the nets that the repair touches.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                [$inst getOrient] [[$inst getMaster] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco_routed.spef
read_corner_parasitics $::env(RESULTS_DIR)/7_eco_routed.spef
report_slack "routed"

# Each net whose pins changed or moved since the signature is routed again, and the fillers come back.
proc route_changes {before} {
    set block [ord::get_db_block]
    set reports $::env(REPORTS_DIR)
    set after [net_signatures]
    set touched 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "nets routed again: $touched"
    global_route -end_incremental -allow_congestion
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    set drc_file $reports/7_eco_drc.rpt
    detailed_route -output_drc $drc_file {*}$::env(DETAILED_ROUTE_ARGS)
    set antenna_count [check_antennas -report_file $reports/7_eco_antenna.rpt]
    set stream [open $drc_file]
    set drc_count [regexp -all -line {^violation type} [read $stream]]
    close $stream
    puts "router violations: $drc_count, antenna violations: $antenna_count"
}

# REPAIR
# The worst late paths of the routed design are repaired on extracted wires, hold after them. The
# fillers make way and come back, and each net whose pins changed or moved is routed again.
set before [net_signatures]
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -sequence $::env(ROUTED_SETUP_MOVES)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
keep_port_buffers
pad_port_hold $::env(PORT_HOLD_PORTS)
# The reset's clear of the phase synchronizer has 0.7 ns inside the block, and its delay cell takes
# 0.33 ns of them, so the port buffer and repair tree ahead of it must stay fast. Setup repair runs
# again with the port delay cells kept.
set port_hold_cells [get_cells *_hold*]
set_dont_touch $port_hold_cells
repair_timing -setup -sequence $::env(ROUTED_SETUP_MOVES)
unset_dont_touch $port_hold_cells
# A buffer that the repair put between the port buffer and the reset's delay cell is taken out of
# that branch, whose gate then reads the port buffer's output itself.
port_branch_from_buffer s_axi_aresetn s_axi_aresetn_hold*
# The delay cells that hold repair puts before the SRAM inputs have slow edges; the SRAM's own slew
# limit there is 0.6 ns.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
tie_constant_loads
detailed_placement
check_placement -verbose
route_changes $before

# SLEW, CAPACITANCE AND HOLD ON THE NEW ROUTES
# A cell that the repair places across an SRAM from its driver gets a net routed round the macro, which
# the global route did not foresee; one such net of release 1.3 broke the slew and capacitance limits
# once extracted, and buffering it took the hold of an SRAM input below its margin. Such nets are
# repaired again on their extracted wires, for limits and hold only, until none is left; setup and the
# port hold cells are left as they are.
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/7_eco_repaired.spef
    read_corner_parasitics $::env(RESULTS_DIR)/7_eco_repaired.spef
    set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set hold_worst [worst_slack -min]
    puts [format "after repair round %d: %d slew and capacitance misses, worst hold %.3f ns" $round $limit_misses $hold_worst]
    if {$limit_misses == 0 && $hold_worst >= $::env(HOLD_CHECK_MARGIN)} {
        break
    }
    set before [net_signatures]
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
    detailed_placement
    check_placement -verbose
    route_changes $before
}

# OUTPUT
# Written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog $::env(RESULTS_DIR)/7_eco.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
read_corner_parasitics $::env(RESULTS_DIR)/7_eco.spef
report_design_area
check_clock_limits [report_clock_sinks $reports/7_eco_clock.rpt]
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 3 -fields {slew capacitance fanout} \
    > $reports/7_eco_setup.rpt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 50 -format end > $reports/7_eco_ends.rpt
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 50 -format end \
        > $reports/7_eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_limits.rpt
report_slack "after the repair"
