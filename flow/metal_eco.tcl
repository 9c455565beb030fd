source flow/load.tcl

# DESIGN
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
source flow/design.tcl
source flow/reports.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
read_corner_parasitics $::env(ECO_BASE_SPEF)
report_slack "base"

# The database keeps the brackets of an instance name escaped, as the netlist reader stored them.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# STARTING STATE
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The layout holds the spare and revision cells and their nets against repairs; the change rewires them.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets [$net getName]
        $net setDoNotTouch 0
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held_cells [$inst getName]
        $inst setDoNotTouch 0
    }
}

# SPARE CELLS
# A spare is free while its output drives nothing. The nearest free one of a master is taken.
set taken [dict create]
proc take_spare {master x y} {
    global block taken
    set best NULL
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match $master [[$inst getMaster] getName]] || ![string match spare_* [$inst getName]] ||
            [dict exists $taken [$inst getName]]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no free spare $master"
    }
    dict set taken [$best getName] 1
    return [list $best $best_distance]
}

# Takes an input of a spare off its tie and onto a net.
set touched [dict create]
proc move_pin {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

set eco_nets 0
proc new_net {} {
    global block eco_nets touched
    incr eco_nets
    set net [odb::dbNet_create $block metal_eco_net_$eco_nets]
    dict set touched [$net getName] 1
    return $net
}

set spare_report [open $reports/8_metal_eco_spares.txt w]
set cell_report [open $reports/8_metal_eco_cells.txt w]
proc use_spare {master x y purpose} {
    global spare_report cell_report dbu
    lassign [take_spare $master $x $y] spare distance
    puts $spare_report [format "%-28s %-16s %8.1f um  %s" [$spare getName] [[$spare getMaster] getName] [expr {double($distance) / $dbu}] $purpose]
    puts $cell_report "used [$spare getName] [[$spare getMaster] getName]"
    return $spare
}

# A load reaches the scan chain when it is a scan data pin, or a buffer or delay cell in front of one.
proc reaches_chain {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![regexp {_(buf|dlygate)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
                if {$load ne $output && [$load isInputSignal] && [reaches_chain $load]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Moves the logic loads of a net to the inverted net. Scan data pins stay, and so do the buffers and
# delay cells on the way to them, whose logic loads move in turn.
proc move_logic_loads {net inverted skip} {
    global touched
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [lsearch -exact $skip $iterm] >= 0} {
            continue
        }
        if {[reaches_chain $iterm]} {
            if {[[$iterm getMTerm] getName] ne "SCD"} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        move_logic_loads [$output getNet] $inverted {}
                    }
                }
            }
            continue
        }
        dict set touched [$net getName] 1
        $iterm disconnect
        $iterm connect $inverted
    }
}

# CHANGE
# A register whose reset value flips keeps its cell: it stores the inverted value, with one inverter
# ahead of D and one behind Q. The scan chain stays on the register's own Q, with the hold buffers
# on its way, so that shifting is as the release has it.
global_route -start_incremental
set inverter $::env(ECO_INVERTER)
set stream [open $::env(ECO_EDITS)]
while {[gets $stream line] >= 0} {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        invert {
            set register [find_inst [lindex $words 1]]
            lassign [$register getLocation] x y
            set data_pin [$register findITerm D]
            set data_net [$data_pin getNet]
            set spare [use_spare $inverter $x $y "D of [lindex $words 1]"]
            move_pin [$spare findITerm A] $data_net
            set inverted [new_net]
            $data_pin disconnect
            $data_pin connect $inverted
            [$spare findITerm Y] connect $inverted

            set output_pin [$register findITerm Q]
            set output_net [$output_pin getNet]
            if {[llength [$output_net getBTerms]] > 0} {
                error "[lindex $words 1] drives a port"
            }
            set spare [use_spare $inverter $x $y "Q of [lindex $words 1]"]
            move_pin [$spare findITerm A] $output_net
            set inverted [new_net]
            [$spare findITerm Y] connect $inverted
            move_logic_loads $output_net $inverted [list [$spare findITerm A]]
            set inverse_pin [$register findITerm Q_N]
            if {$inverse_pin ne "NULL" && [$inverse_pin getNet] ne "NULL"} {
                set inverse_net [$inverse_pin getNet]
                foreach iterm [$inverse_net getITerms] {
                    if {$iterm ne $inverse_pin} {
                        $iterm disconnect
                        $iterm connect $output_net
                    }
                }
                $inverse_pin disconnect
                dict set touched [$inverse_net getName] 1
            }
        }
        revision {
            lassign $words kind bit from to
            foreach iterm [[find_inst $from] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set from_pin $iterm
                }
            }
            foreach iterm [[find_inst $to] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set to_pin $iterm
                }
            }

            # The two cells swap nets, so that the freed cell keeps an open net of its own, as synthesis
            # leaves it, and stays in the netlist.
            set bit_net [$from_pin getNet]
            set open_net [$to_pin getNet]
            if {$open_net eq "NULL"} {
                set open_net [new_net]
            }
            $from_pin disconnect
            $to_pin disconnect
            $to_pin connect $bit_net
            $from_pin connect $open_net
            dict set touched [$bit_net getName] 1
            dict set touched [$open_net getName] 1
            puts $spare_report "revision bit $bit: [$bit_net getName] from $from to $to"
            puts $cell_report "used $to [[[find_inst $to] getMaster] getName]"
        }
        default {
            error "unknown edit: $line"
        }
    }
}
close $stream
close $spare_report
close $cell_report

# Nets left without a driver or without loads lose their wires; so does every net whose pins changed.
set rerouted 0
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "nets routed again: $rerouted"

# ROUTE
# The changed nets get global routes on the lower metals alone, which the detailed router follows, so
# that the layers above stay as they are. Layer limits on the detailed router itself make it route the
# whole design again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -end_incremental
set drc_file $reports/8_metal_eco_drc.rpt
detailed_route -output_drc $drc_file {*}$::env(DETAILED_ROUTE_ARGS)
set drc_stream [open $drc_file]
set drc_count [regexp -all -line {^violation type} [read $drc_stream]]
close $drc_stream
puts "router violations: $drc_count"
if {$drc_count > 0} {
    error "the ECO's routes leave $drc_count violations"
}

foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
foreach name $held_cells {
    [$block findInst $name] setDoNotTouch 1
}

# NOTHING PLACED
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        puts "added: $name"
        incr changed
    } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "moved or resized: $name"
        incr changed
    }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $base_cells]} {
    error "the ECO changed $changed cells"
}
puts "cells added, removed, moved or resized: 0"

# CHECKS
set antenna_count [check_antennas -report_file $reports/8_metal_eco_antenna.rpt]
puts "antenna violations: $antenna_count"

# OUTPUT
write_db $results/8_metal_eco.odb
write_def $results/8_metal_eco.def
write_verilog $results/8_metal_eco.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/8_metal_eco.spef
read_corner_parasitics $results/8_metal_eco.spef
# CHANGED PATHS
set paths $reports/8_metal_eco_paths.rpt
file delete $paths
foreach name [dict keys $taken] {
    foreach corner $::env(CORNERS) {
        report_checks -through [get_pins $name/Y] -corner $corner -path_delay max -format end >> $paths
        report_checks -through [get_pins $name/Y] -corner $corner -path_delay min -format end >> $paths
    }
}
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 3 -fields {slew capacitance fanout} \
    > $reports/8_metal_eco_setup.rpt
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 50 -format end \
        > $reports/8_metal_eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_metal_eco_limits.rpt
report_slack "after the change"
