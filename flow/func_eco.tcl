source flow/load.tcl

# DESIGN
# The release's routed database, with its extracted wires for the first timing.
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
source flow/design.tcl
source flow/clock_report.tcl
source flow/reports.tcl
source flow/ties.tcl
source flow/ports.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
foreach adjustment $::env(ROUTING_LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layer share
    set_global_routing_layer_adjustment $layer $share
}
read_corner_parasitics $::env(ECO_BASE_SPEF)
report_slack "base"

# Each net's pins and their places, to find the nets that the change touches.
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

# A cell whose outputs drive nothing goes, and then the cells that fed only it. Registers and
# macros stay whatever they drive, since registers keep their names.
proc remove_dead_logic {} {
    set block [ord::get_db_block]
    set removed {}
    set gone [dict create]
    set candidates [$block getInsts]
    while {[llength $candidates] > 0} {
        set next {}
        foreach inst $candidates {
            if {[dict exists $gone $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
                continue
            }
            set outputs 0
            set used 0
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    incr outputs
                    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                        set used 1
                    }
                } elseif {$net ne "NULL"} {
                    lappend inputs $net
                }
            }
            if {$outputs == 0 || $used} {
                continue
            }
            lappend removed [$inst getName]
            dict set gone $inst 1
            set outputs_nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend outputs_nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $outputs_nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            foreach net $inputs {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend next [$iterm getInst]
                    }
                }
            }
        }
        set candidates [lsort -unique $next]
    }
    return $removed
}

# FREEZE
# Every cell of the release keeps its place: the legalizer moves only the new cells.
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set before [net_signatures]
global_route -start_incremental

# The database keeps the brackets of an instance name escaped, as the netlist reader stored them.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# CHANGE
# The edits come from the synthesized netlist of the changed RTL (scripts/eco_patch.py): new nets,
# the copied gates, the added registers beside their neighbours, and the D pins of the changed registers.
set new_cells {}
set added_registers {}
set stream [open $::env(ECO_EDITS)]
while {[gets $stream line] >= 0} {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        cell {
            lassign $words kind name master_name neighbour
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name for $name"
            }
            set inst [odb::dbInst_create $block $master [escaped $name]]
            lappend new_cells $inst
            if {$neighbour ne "-"} {
                lappend added_registers $name
                set near [find_inst $neighbour]
                $inst setLocation {*}[$near getLocation]
                $inst setPlacementStatus PLACED
            }
        }
        connect {
            lassign $words kind name pin net_name
            set inst [find_inst $name]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "connect: no net $net_name"
            }
            [$inst findITerm $pin] connect $net
        }
        disconnect {
            lassign $words kind name pin
            [[find_inst $name] findITerm $pin] disconnect
        }
        default {
            error "unknown edit: $line"
        }
    }
}
close $stream
set removed [remove_dead_logic]
puts "cells added: [llength $new_cells], registers added: [llength $added_registers], cells removed: [llength $removed]"
set stream [open $reports/8_func_eco_cells.txt w]
foreach inst $new_cells {
    puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
    puts $stream "removed $name"
}
close $stream

# PLACEMENT OF THE NEW CELLS
# The global placer places the new cells alone, around the locked cells of the release, and the
# legalizer puts them on free sites.
global_placement -density $::env(ECO_PLACE_DENSITY) -skip_io
detailed_placement
check_placement -verbose

# CLOCK OF THE ADDED REGISTERS
# Each added register hangs on the nearest leaf of its neighbour's clock that drives fewer than the
# kit's fanout limit, on clocks too, so that no leaf of the release goes over it.
proc leaf_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
            if {![$iterm isOutputSignal]} {
                incr count
            }
        }
    }
    return $count
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
        lappend leaves $net
    }
}
foreach name $added_registers {
    set inst [find_inst $name]
    set clock_pin [$inst findITerm CLK]
    set current [$clock_pin getNet]
    regexp {_(_[0-9]+_)$} [[[$current getFirstOutput] getInst] getName] found root
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 0
    foreach net $leaves {
        set driver [[$net getFirstOutput] getInst]
        if {![string match *_$root [$driver getName]] || [leaf_sinks $net] >= $::env(ECO_LEAF_FANOUT)} {
            continue
        }
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no leaf of [$current getName]'s clock with room for $name"
    }
    $clock_pin disconnect
    $clock_pin connect $best
    puts "clock of $name: [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}
write_db $results/8_func_eco_placed.odb
set stream [open $reports/8_func_eco_places.txt w]
foreach inst $new_cells {
    puts $stream "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $stream

# Each net whose pins changed or moved since a signature loses its wires, to be routed again.
proc reroute_touched {before} {
    set block [ord::get_db_block]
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
    return $touched
}

# Settings of the place-and-route tool's own for the ECO's repairs, which tools/ may give.
if {[info exists ::env(PNR_ECO_SETTINGS)] && $::env(PNR_ECO_SETTINGS) ne ""} {
    source $::env(PNR_ECO_SETTINGS)
}

# REPAIR ON GLOBAL ROUTES
# The release's cells and the nets that the change left alone are held, so that the repair sizes and
# buffers only the new logic and the nets that it joins. Hold waits for the extracted wires, on which
# the release's own paths read as signed off.
set after_change [net_signatures]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setDoNotTouch 1
    }
}
dict for {name pins} $after_change {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        set net [$block findNet $name]
        $net setDoNotTouch 1
    }
}
puts "nets routed again for the change: [reroute_touched $before]"
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_slack "change placed, global route"
report_checks -corner slow -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded \
    > $reports/8_func_eco_placed_setup.rpt
set before_repair [net_signatures]
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -sequence $::env(ECO_SETUP_MOVES) -setup_margin $::env(ECO_SETUP_MARGIN)
tie_constant_loads
detailed_placement
check_placement -verbose
puts "nets routed again for the repair: [reroute_touched $before_repair]"
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_slack "change repaired, global route"
report_checks -corner slow -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded \
    > $reports/8_func_eco_repaired_setup.rpt
write_db $results/8_func_eco_repaired.odb
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
    exit
}

# DETAILED ROUTE
proc route_change {label} {
    set reports $::env(REPORTS_DIR)
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    set drc_file $reports/8_func_eco_drc.rpt
    detailed_route -output_drc $drc_file {*}$::env(DETAILED_ROUTE_ARGS)
    set stream [open $drc_file]
    set drc_count [regexp -all -line {^violation type} [read $stream]]
    close $stream
    puts "$label: router violations: $drc_count"
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/8_func_eco_routed.spef
    read_corner_parasitics $::env(RESULTS_DIR)/8_func_eco_routed.spef
    report_slack $label
    report_checks -corner slow -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded \
        > $reports/8_func_eco_routed_setup.rpt
}
route_change "change routed"

# REPAIR ON EXTRACTED WIRES
# A last round, as in the release's own flow, only where setup fails or hold is under its margin on
# the extracted wires.
set failing 0
foreach corner $::env(CORNERS) {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < $::env(HOLD_SLACK_MARGIN)} {
        set failing 1
    }
}
if {$failing} {
    set before_repair [net_signatures]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -sequence $::env(ECO_SETUP_MOVES)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
    tie_constant_loads
    detailed_placement
    check_placement -verbose
    puts "nets routed again for the last repair: [reroute_touched $before_repair]"
    global_route -end_incremental -allow_congestion
    route_change "repaired and routed"
}

# RELEASE OF THE HOLDS
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
keep_port_buffers

# CHECKS
set antenna_count [check_antennas -report_file $reports/8_func_eco_antenna.rpt]
puts "antenna violations: $antenna_count"

# OUTPUT
write_db $results/8_func_eco.odb
write_def $results/8_func_eco.def
write_verilog $results/8_func_eco.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/8_func_eco.spef
read_corner_parasitics $results/8_func_eco.spef
report_design_area
check_clock_limits [report_clock_sinks $reports/8_func_eco_clock.rpt]
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 3 -fields {slew capacitance fanout} \
    > $reports/8_func_eco_setup.rpt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 50 -format end > $reports/8_func_eco_ends.rpt
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 50 -format end \
        > $reports/8_func_eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_func_eco_limits.rpt
report_slack "after the change"
