source flow/load.tcl

# DESIGN
read_db $::env(RESULTS_DIR)/2_place.odb
source flow/design.tcl
source flow/ties.tcl
source flow/ports.tcl
set block [ord::get_db_block]
keep_tie_nets
source flow/clock_report.tcl
source flow/reports.tcl

# CLOCK ROOT
# The mux and the three gates stand in the first rows above the clk_core pin, the mux in the middle
# and the gates beside and above it, so that all three clocks leave the root over the same short wires.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set core [$block getCoreArea]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set root_y [expr {[$core yMin] + $::env(CTS_ROOT_ROW) * $row_height}]
proc place_root_cell {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "clock root cell $name is not in the netlist"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}
set mux_name u_clkgen.u_clock_mux.u_cell
set mux_width [[[$block findInst $mux_name] getMaster] getWidth]
set mux_x [expr {($pin_x - $mux_width / 2) / $site_width * $site_width}]
place_root_cell $mux_name $mux_x $root_y R0
set gate_width [[[$block findInst u_clkgen.u_gate_core.u_cell] getMaster] getWidth]
set gap [expr {4 * $site_width}]
place_root_cell u_clkgen.u_gate_core.u_cell $mux_x [expr {$root_y + $row_height}] MX
place_root_cell u_clkgen.u_gate_half.u_cell [expr {$mux_x - $gap - $gate_width}] $root_y R0
place_root_cell u_clkgen.u_gate_qtr.u_cell [expr {$mux_x + $mux_width + $gap}] $root_y R0
detailed_placement

# REGISTER CLOCK GATES
# Every gate behind the clock root drives one buffer of the tree's list, which the tree builder
# keeps as the design's own, so that each gated branch has the same cells below its gate. The tree
# builder counts the gate and its branch as the delay of the gate's clock pin and balances the pin
# against the ungated registers. The new names keep no brackets or dots, which parasitics files
# would have to escape.
set clock_gates [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match u_clkgen.* [$inst getName]] ? $inst : [continue]}
}]
foreach gate $clock_gates {
    lassign [$gate getLocation] x y
    set name [string map {\\ {} \[ _ \] _ . _} [string map {.u_cell {}} [$gate getName]]]
    insert_buffer -buffer_cell $::env(CTS_GATE_BUFFER) -net [[[$gate findITerm GCLK] getNet] getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name.buffer \
        -net_name $name.clock
}
detailed_placement

# TREE
# Nets between tree cells run on Metal4 and Metal5 at double width and spacing; the leaves take the
# signal layers with the default rule.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set trunk_layers [string map {- :} $::env(CTS_TRUNK_LAYERS)]
create_ndr -name CLOCK_TRUNK -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]

# CLOCK WIRE MODEL
# The tree builder prices the trunks by the values of their routing layers and the leaves by those of
# signal wires, and reads no via resistance. Both take the fit to sign-off's extraction of the routed
# clock nets, with each corner's capacitance. The platform's values come back after the tree.
lassign $::env(CTS_TRUNK_RC) trunk_r_v trunk_r_h trunk_c_v trunk_c_h
lassign $::env(CTS_LEAF_RC) leaf_r_v leaf_r_h leaf_c_v leaf_c_h
lassign [lmap name [split $::env(CTS_TRUNK_LAYERS) -] {[[ord::get_db_tech] findLayer $name] getRoutingLevel}] low_level high_level
foreach {corner cap_scale} $::env(RCX_CAP_SCALES) {
    foreach layer [[ord::get_db_tech] getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < $low_level || $level > $high_level} {
            continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
            set_layer_rc -layer [$layer getName] -corner $corner -resistance [expr {$trunk_r_v / 1000.0}] \
                -capacitance [expr {$trunk_c_v * $cap_scale / 1000.0}]
        } else {
            set_layer_rc -layer [$layer getName] -corner $corner -resistance [expr {$trunk_r_h / 1000.0}] \
                -capacitance [expr {$trunk_c_h * $cap_scale / 1000.0}]
        }
    }
    set_wire_rc -signal -corner $corner -v_resistance [expr {$leaf_r_v / 1000.0}] \
        -h_resistance [expr {$leaf_r_h / 1000.0}] -v_capacitance [expr {$leaf_c_v * $cap_scale / 1000.0}] \
        -h_capacitance [expr {$leaf_c_h * $cap_scale / 1000.0}]
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none -buf_list $::env(CTS_BUF_LIST) \
    {*}$::env(PNR_CTS_ARGS)
source $::env(SET_RC_TCL)

# Walks the clock network from the clk_core pin through the tree cells, the mux and the gates. A net
# that reaches a register or an SRAM is a leaf; the others form the trunk.
set trunk_nets {}
set leaf_nets {}
set queue [list [[$block findBTerm clk_core] getNet]]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master findMTerm Q] ne "NULL" || [$master isBlock]} {
            set leaf 1
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    if {$leaf} {
        lappend leaf_nets $net
    } else {
        lappend trunk_nets $net
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}
puts "clock nets: [llength $trunk_nets] trunk, [llength $leaf_nets] leaf"

# Every gate must still drive its one buffer after the tree is built.
foreach gate $clock_gates {
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
    }]
    if {[llength $loads] != 1 || [lindex $loads 0] ni $::env(CTS_BUF_LIST)} {
        error "clock gate [$gate getName] drives $loads, not one buffer of the tree's list"
    }
}
puts "register clock gates: [llength $clock_gates], each driving one buffer"

# SRAM CLOCKS
# The SRAM clock pins move one tree level ahead of a register leaf, so that the read path gains the
# leaf's delay. The leaf is the SRAM pin's own when it drives only registers and SRAMs, else the
# nearest one that does: a net that also feeds a clock gate lies higher in the tree, and a move from
# there would put the SRAM a gated branch ahead of the registers. Where the feed net already drives the
# fanout limit, a buffer like its driver, fed from the level above, drives them instead. It stands
# beside that driver, because the net above was sized by the tree builder for its own loads and
# must gain only a pin, not the wire to the SRAM. A leaf that is left without loads goes.
proc loads {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}
proc register_leaf {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master findMTerm Q] eq "NULL" && ![$master isBlock]} {
            return 0
        }
    }
    return 1
}
set register_leaves [lmap net $leaf_nets {expr {[register_leaf $net] ? $net : [continue]}}]
set srams [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) ? $inst : [continue]}
}]
set leaf_pins [dict create]
set moved_to_other_leaf 0
foreach inst $srams {
    set clock_pin [$inst findITerm A_CLK]
    set leaf_net [$clock_pin getNet]
    if {![register_leaf $leaf_net]} {
        lassign [$clock_pin getAvgXY] found x y
        set best ""
        foreach net $register_leaves {
            lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set leaf_net $best
        incr moved_to_other_leaf
    }
    dict lappend leaf_pins [$leaf_net getName] $clock_pin
}
set early_buffers 0
dict for {leaf_name clock_pins} $leaf_pins {
    set leaf_net [$block findNet $leaf_name]
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    set feed_net [[$leaf_buffer findITerm A] getNet]
    if {[loads $feed_net] + [llength $clock_pins] > $::env(CTS_CLUSTER_SIZE)} {
        set feed_buffer [[$feed_net getFirstOutput] getInst]
        set upper_net [[$feed_buffer findITerm A] getNet]
        if {[loads $upper_net] >= $::env(CTS_CLUSTER_SIZE)} {
            error "the tree has no room ahead of the SRAM clock pins on $leaf_name"
        }
        incr early_buffers
        set buffer [odb::dbInst_create $block [$feed_buffer getMaster] sram_clock_buffer_$early_buffers]
        set feed_net [odb::dbNet_create $block sram_clock_net_$early_buffers]
        $feed_net setSigType CLOCK
        [$buffer findITerm A] connect $upper_net
        [$buffer findITerm X] connect $feed_net
        lassign [$feed_buffer getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    foreach clock_pin $clock_pins {
        set old_net [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $feed_net
        if {[loads $old_net] == 0} {
            odb::dbInst_destroy [[$old_net getFirstOutput] getInst]
            odb::dbNet_destroy $old_net
        }
    }
}
puts "SRAM clock pins taken one level ahead of a register leaf, $moved_to_other_leaf from a leaf that fed a gate, $early_buffers buffers added"

# A pair whose feed lies close to the root comes out far ahead of the others, and its lead alone would
# spend the skew goal. Its pins get one small buffer of their own after the feed net, beside its driver.
set retarded 0
foreach pattern $::env(SRAM_CLOCK_RETARD) {
    set pins [dict create]
    foreach inst $srams {
        if {[string match $pattern [$inst getName]]} {
            set clock_pin [$inst findITerm A_CLK]
            dict lappend pins [[$clock_pin getNet] getName] $clock_pin
        }
    }
    if {[dict size $pins] == 0} {
        error "no SRAM matches $pattern in SRAM_CLOCK_RETARD"
    }
    dict for {net_name clock_pins} $pins {
        incr retarded
        set feed_net [$block findNet $net_name]
        set driver [[$feed_net getFirstOutput] getInst]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] sram_clock_retard_$retarded]
        set retard_net [odb::dbNet_create $block sram_clock_retard_net_$retarded]
        $retard_net setSigType CLOCK
        [$buffer findITerm A] connect $feed_net
        [$buffer findITerm X] connect $retard_net
        foreach clock_pin $clock_pins {
            $clock_pin disconnect
            $clock_pin connect $retard_net
        }
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
puts "SRAM clock pins behind a buffer of their own: $retarded nets"

# CONSTRAINTS
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
source flow/design.tcl

# REPAIR
estimate_parasitics -placement
keep_port_buffers
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
tie_constant_loads
detailed_placement
check_placement -verbose

# REPORTS
global_connect
estimate_parasitics -placement
report_design_area
set reports $::env(REPORTS_DIR)
check_clock_limits [report_clock_sinks $reports/4_cts_clock.rpt]
puts [read [set stream [open $reports/4_cts_clock.rpt]]][close $stream]
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 3 -fields {slew capacitance fanout} \
    > $reports/4_cts_setup.rpt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 50 -format end > $reports/4_cts_ends.rpt
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 50 -format end > $reports/4_cts_hold.rpt
report_check_types -corner slow -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.rpt
report_slack "clock tree"

# OUTPUT
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
