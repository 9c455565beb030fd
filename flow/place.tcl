source flow/load.tcl

# DESIGN
read_db $::env(RESULTS_DIR)/1_floorplan.odb
source flow/design.tcl
source flow/ties.tcl
source flow/ports.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# FIRST PLACEMENT
# A quick placement without timing gives the flops the places by which the chains are stitched.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# SCAN CHAINS
set places_file $::env(RESULTS_DIR)/2_place_scan.txt
set places [open $places_file w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lassign [$inst getLocation] x y
        puts $places "flop [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        lassign [$bterm getFirstPinLocation] found x y
        puts $places "port [$bterm getName] [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }
}
close $places
set chains_file $::env(RESULTS_DIR)/2_place_chains.tcl
exec $::env(PYTHON) flow/scan_chains.py $places_file > $chains_file
source $chains_file

# Removes the cells that drove a net which now has no loads, and what drove only them.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {$input_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                return
            }
            lappend inputs $input_net
        }
        odb::dbInst_destroy $inst
        foreach input_net $inputs {
            remove_dead_drivers $input_net
        }
    }
}

# The RTL leaves scan_in unread and drives scan_out low; each chain now runs from one to the other.
foreach chain $scan_chains {
    lassign $chain in_port out_port members
    set in_bterm [$block findBTerm $in_port]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $in_port]
        $in_bterm connect $net
    }
    foreach name $members {
        set flop [$block findInst $name]
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$flop findITerm Q] getNet]
    }
    set out_bterm [$block findBTerm $out_port]
    set tie_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $net
    if {$tie_net ne "NULL"} {
        remove_dead_drivers $tie_net
    }
}
puts "scan chains: [llength $scan_chains]"

# TIMING-DRIVEN PLACEMENT
set placement_options {}
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend placement_options -routability_driven
}
global_placement {*}$placement_options -density $::env(PLACE_DENSITY)

# SPARE CELLS AND REVISION CELLS
source flow/spares.tcl
source flow/revision.tcl
keep_tie_nets

# CHANNEL BLOCKAGES
# The density caps in the SRAM channels and their mouths steer the global placement only. The
# legalizer takes them as full blockages, so cells that later repairs added beside the SRAM pins were
# put across the macro, up to 320 um from their pins. They go once the cells have their places.
set blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr blockages
    }
}
puts "channel blockages removed: $blockages"

# PORT BUFFERS
# The port buffers come after the timing-driven placement, whose own trial repairs took out the buffer
# of in_valid, a port with two loads on a late path. The ports that buffer_ports passes over
# (scan_en and scan_mode under case analysis, s_axi_aresetn) get theirs from keep_port_buffers.
if {!$::env(DONT_BUFFER_PORTS)} {
    buffer_ports
}
keep_port_buffers

# REPAIR
# The read flops were held at their macro pins through placement. From here on they may be sized
# and legalized like the other cells.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# This also builds the buffer tree of scan_en.
estimate_parasitics -placement
repair_design
detailed_placement

# The spare groups and the revision cells keep the sites of this first legalization.
set fixed 0
foreach inst [$block getInsts] {
    if {[kept_cell $inst]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
puts "spare and revision cells fixed: $fixed"

# Setup is repaired only after a first legalization. That legalization moves the few cells that the
# design repair left over a macro or in a blockage by up to 280 um, which undid up to 3 ns of setup
# repair when it came after it.
estimate_parasitics -placement
repair_timing -setup
keep_port_buffers
tie_constant_loads
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
global_connect
estimate_parasitics -placement
report_design_area
set reports $::env(REPORTS_DIR)
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 3 -fields {slew capacitance fanout} \
    > $reports/2_place_setup.rpt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 50 -format end > $reports/2_place_ends.rpt
report_check_types -corner slow -max_slew -max_capacitance -max_fanout -violators > $reports/2_place_limits.rpt
set slow_wns [worst_slack -max -corner slow]
set slow_tns [total_negative_slack -max -corner slow]
puts [format "slow corner setup: WNS %.3f ns, TNS %.3f ns" $slow_wns $slow_tns]

# CHECKS
# Unconstrained endpoints fail the stage, but for the scan outputs and the scan inputs of the chains'
# first flops, which only shift mode times.
set unconstrained_file $reports/2_place_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set shift_only {}
foreach chain $scan_chains {
    lappend shift_only [string map {\\ {}} [lindex $chain 2 0]]/SCD [lindex $chain 1]
}
set unconstrained {}
set stream [open $unconstrained_file]
foreach line [split [read $stream] \n] {
    if {[string match "  *" $line] && [string trim $line] ni $shift_only} {
        lappend unconstrained [string trim $line]
    }
}
close $stream
if {[llength $unconstrained] > 0} {
    error "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

# Every macro is fixed, inside the core, on the manufacturing grid and clear of the others.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "macro [$macro getName] is not fixed, inside the core and on the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$macro getName] and [$other getName] overlap"
        }
    }
}

# Every supply pin is on its net, and each net's grid is whole.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [[$iterm getMTerm] getName] of [$inst getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "the grid of $net is not connected"
    }
}

# OUTPUT
write_db $::env(RESULTS_DIR)/2_place.odb
write_def $::env(RESULTS_DIR)/2_place.def
write_verilog $::env(RESULTS_DIR)/2_place.v
