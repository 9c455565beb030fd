# LIMITS
set insertion_limit 2.7
set skew_limit 0.6
set functional_clocks {clk_core clk_half clk_qtr}
set sram_count 8

set corner $::env(CHECK_CORNER)
set failures {}

proc fail {item detail} {
    lappend ::failures $item
    puts "FAIL $item: $detail"
}

proc finish {} {
    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
        set matched [lsearch -inline -glob $::failures "$::case_expect*"]
        if {$::case_expect ne "" && $matched ne ""} {
            puts "PASS case [file tail $::env(CHECK_CASE)]: $matched fails at $::corner"
            exit 0
        }
        puts "FAIL case [file tail $::env(CHECK_CASE)]: $::case_expect was expected to fail, failed: $::failures"
        exit 1
    }
    if {[llength $::failures] > 0} {
        puts "clock check $::corner: FAIL ([llength $::failures] items)"
        exit 1
    }
    puts "clock check $::corner: PASS"
    exit 0
}

# INPUTS
set missing {}
foreach name {CHECK_DEF CHECK_SDC CHECK_LIBS TECH_LEF SC_LEF ADDITIONAL_LEFS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        lappend missing "$name unset"
        continue
    }
    foreach path $::env($name) {
        if {![file readable $path]} {
            lappend missing "$name $path"
        }
    }
}
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef $::env(CHECK_SPEF)
    if {![file readable $spef]} {
        lappend missing "CHECK_SPEF $spef"
    }
} elseif {![info exists ::env(CHECK_RC)] || ![file readable $::env(CHECK_RC)]} {
    lappend missing "CHECK_RC, the wire resistance and capacitance for estimated parasitics"
}
if {[llength $missing] > 0} {
    fail inputs [join $missing "; "]
    finish
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# CLOCK GATES
# Each register belongs to the nearest clock gate up its clock net, found back through the tree's
# one-input cells. A gate with another gate above it gates a register bank; the clock root's gates
# feed the ungated registers.
source [file join [file dirname [info script]] .. flow clock_gates.tcl]
set gate_cells [clock_gate_cells $::env(CHECK_LIBS)]
if {[dict size $gate_cells] == 0} {
    fail gates "no clock gate cell in the Liberty files"
}
set net_gates {}

proc net_gate {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {![dict exists $::net_gates $name]} {
        set found ""
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend inputs $input
                }
            }
            if {[dict exists $::gate_cells $master]} {
                set found [$inst getName]
            } elseif {[llength $inputs] == 1} {
                set found [net_gate [[lindex $inputs 0] getNet]]
            }
        }
        dict set ::net_gates $name $found
    }
    return [dict get $::net_gates $name]
}

# Register gates by instance name, each with the name of its clock pin.
proc register_gates {} {
    set gates {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::gate_cells $master]} {
            continue
        }
        set clock_pin [dict get $::gate_cells $master clock]
        if {[net_gate [[$inst findITerm $clock_pin] getNet]] ne ""} {
            dict set gates [$inst getName] [$inst getName]/$clock_pin
        }
    }
    return $gates
}

# BAD INPUT
# A case file holds one edit and the item that must fail with it, or the start of its name.
set case_expect ""
set case_edits {}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    set handle [open $::env(CHECK_CASE)]
    foreach line [split [read $handle] "\n"] {
        set words [regexp -inline -all {\S+} [lindex [split $line "#"] 0]]
        if {[llength $words] == 0} {
            continue
        }
        if {[lindex $words 0] eq "expect"} {
            set case_expect [lindex $words 1]
        } else {
            lappend case_edits $words
        }
    }
    close $handle
}

# A register clock pin, its instance and the cell that drives its clock net. Clock gates and the
# registers right behind them are passed over, as their clock pins are not fed by a tree buffer.
proc first_register_leaf {} {
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $::gate_cells [$master getName]]} {
            continue
        }
        set clock_term [$inst findITerm CLK]
        if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
            continue
        }
        foreach term [[$clock_term getNet] getITerms] {
            if {[$term isOutputSignal] && ![dict exists $::gate_cells [[[$term getInst] getMaster] getName]]} {
                return [list $inst [$term getInst]]
            }
        }
    }
    error "no register clock pin has a driving cell"
}

proc apply_edit {words} {
    switch [lindex $words 0] {
        remove_leaf_buffer {
            # The sinks of the removed buffer are left on an undriven net.
            set driver [lindex [first_register_leaf] 1]
            set master [[$driver getMaster] getName]
            if {![regexp {buf|inv} $master]} {
                error "the first register clock pin is driven by $master, not by a tree buffer"
            }
            puts "edit: removed [$driver getName] ($master)"
            odb::dbInst_destroy $driver
        }
        move_sink_far {
            # The register goes to the die corner farthest from its clock driver.
            lassign [first_register_leaf] sink driver
            lassign [$driver getLocation] driver_x driver_y
            set die [$::block getDieArea]
            set x [expr {$driver_x - [$die xMin] > [$die xMax] - $driver_x ? [$die xMin] : [$die xMax] - 10000}]
            set y [expr {$driver_y - [$die yMin] > [$die yMax] - $driver_y ? [$die yMin] : [$die yMax] - 10000}]
            puts "edit: moved [$sink getName] from [$sink getLocation] to $x $y"
            $sink setLocation $x $y
        }
        move_gate_far {
            # The first register gate by name goes to the die corner farthest from where it stands, so
            # its whole bank takes the clock late over the long wires to and from it.
            set gates [lsort [dict keys [register_gates]]]
            if {[llength $gates] == 0} {
                error "the layout has no register gate"
            }
            set gate [$::block findInst [lindex $gates 0]]
            lassign [$gate getLocation] gate_x gate_y
            set die [$::block getDieArea]
            set x [expr {$gate_x - [$die xMin] > [$die xMax] - $gate_x ? [$die xMin] + 10000 : [$die xMax] - 10000}]
            set y [expr {$gate_y - [$die yMin] > [$die yMax] - $gate_y ? [$die yMin] + 10000 : [$die yMax] - 10000}]
            puts "edit: moved [$gate getName] from [$gate getLocation] to $x $y"
            $gate setLocation $x $y
        }
        default {
            error "unknown edit [lindex $words 0]"
        }
    }
}

if {[llength $case_edits] > 0} {
    if {[catch {foreach words $case_edits {apply_edit $words}} message]} {
        fail case_edit $message
        finish
    }
    set net_gates {}
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {$spef ne ""} {
    read_spef $spef
} else {
    source $::env(CHECK_RC)
    estimate_parasitics -placement
}

foreach name $functional_clocks {
    if {[get_clocks -quiet $name] eq ""} {
        fail clocks "$name is not defined by the constraints"
    }
}
if {[llength $failures] > 0} {
    finish
}

# SINKS
# Register clock pins and macro pins that a clock reaches. Clock gates are on the tree, not at its ends,
# so a cell that passes a clock to an output is left out.
proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return $names
}

proc passes_clock {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]] > 0} {
            return 1
        }
    }
    return 0
}

# Macro clock pins may also be among the registers' clock pins, so each pin is taken once, by name.
set candidates [dict create]
# Spare flops have their clock pins tied and are no sinks.
foreach pin [all_registers -clock_pins] {
    if {![string match spare_* [get_full_name $pin]]} {
        dict set candidates [get_full_name $pin] [list $pin register]
    }
}
set srams_found 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr srams_found
    set clocked 0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[llength [clock_names $pin]] > 0} {
            dict set candidates [get_full_name $pin] [list $pin sram]
            set clocked 1
        }
    }
    if {!$clocked} {
        fail sram_clock "[$inst getName] has no clock pin that a clock reaches"
    }
}
if {$srams_found != $sram_count} {
    fail sram_clock "$srams_found SRAMs in the layout, $sram_count expected"
}

foreach name $functional_clocks {
    set arrivals($name) {}
}
set unclocked {}
set unparsed {}
set table {}
dict for {name entry} $candidates {
    lassign $entry pin kind
    if {$kind eq "register" && [passes_clock [get_cells -of_objects $pin]]} {
        continue
    }
    set clocks {}
    foreach clock [clock_names $pin] {
        if {$clock in $functional_clocks} {
            lappend clocks $clock
        }
    }
    if {[llength $clocks] == 0} {
        lappend unclocked $name
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unparsed "$name ($arrival)"
        continue
    }
    foreach clock $clocks {
        lappend arrivals($clock) [list $arrival $kind $name]
        lappend table "$clock\t$kind\t[format %.4f $arrival]\t$name"
    }
}
if {[llength $unclocked] > 0} {
    fail unclocked "[llength $unclocked] sinks reached by no functional clock, such as [lindex $unclocked 0]"
}
if {[llength $unparsed] > 0} {
    fail unparsed "[llength $unparsed] sinks without a clock arrival, such as [lindex $unparsed 0]"
}

if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set handle [open $::env(CHECK_REPORT) w]
    puts $handle "clock\tkind\tarrival_ns\tpin"
    puts $handle [join [lsort $table] "\n"]
    close $handle
}

# FIGURES
proc spread {entries} {
    set sorted [lsort -real -index 0 $entries]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    return [list [expr {[lindex $high 0] - [lindex $low 0]}] $low $high]
}

proc sink_text {entry} {
    return "[lindex $entry 2] [format %.3f [lindex $entry 0]]"
}

puts [format "%-9s %-8s %6s %6s %8s %8s %8s %8s %8s" clock corner sinks srams max_ns min_ns skew_ns reg_skew sram_lead]
foreach name $functional_clocks {
    set entries $arrivals($name)
    set registers [lsearch -all -inline -index 1 $entries register]
    set srams [lsearch -all -inline -index 1 $entries sram]
    if {[llength $entries] == 0} {
        fail "insertion_$name" "$name reaches no sink"
        continue
    }
    lassign [spread $entries] skew low high
    set register_skew "-"
    if {[llength $registers] > 0} {
        set register_skew [format %.3f [lindex [spread $registers] 0]]
    }
    set lead "-"
    if {[llength $srams] > 0 && [llength $registers] > 0} {
        set register_mean [expr {[tcl::mathop::+ {*}[lmap e $registers {lindex $e 0}]] / [llength $registers]}]
        set sram_mean [expr {[tcl::mathop::+ {*}[lmap e $srams {lindex $e 0}]] / [llength $srams]}]
        set lead [format %.3f [expr {$register_mean - $sram_mean}]]
    }
    puts [format "%-9s %-8s %6d %6d %8.3f %8.3f %8.3f %8s %8s" $name $corner [llength $entries] [llength $srams] \
              [lindex $high 0] [lindex $low 0] $skew $register_skew $lead]
    puts "  latest [sink_text $high]"
    puts "  earliest [sink_text $low]"
    if {[lindex $high 0] > $insertion_limit} {
        fail "insertion_$name" "[format %.3f [lindex $high 0]] ns at [lindex $high 2] (limit $insertion_limit)"
    }
    if {$skew > $skew_limit} {
        fail "skew_$name" "[format %.3f $skew] ns between [lindex $low 2] and [lindex $high 2] (limit $skew_limit)"
    }
}

# REGISTER GATES
set register_gates [register_gates]

proc sink_gate {pin_name} {
    set split [string last / $pin_name]
    set inst [$::block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        return ""
    }
    set term [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    return [expr {$term eq "NULL" ? "" : [net_gate [$term getNet]]}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A gate's bank is compared with the ungated registers of the clock at the gate's clock pin, the one
# of fewest sinks where a divided clock also carries the core clock.
proc gate_clock {clock_pin} {
    set clock ""
    foreach name [clock_names $clock_pin] {
        if {$name in $::functional_clocks
                && ($clock eq "" || [llength $::arrivals($name)] < [llength $::arrivals($clock)])} {
            set clock $name
        }
    }
    return $clock
}

proc sort_sinks {clock} {
    set ::ungated($clock) {}
    foreach entry [lsearch -all -inline -index 1 $::arrivals($clock) register] {
        set owner [sink_gate [lindex $entry 2]]
        if {[dict exists $::register_gates $owner]} {
            lappend ::bank($owner,$clock) [lindex $entry 0]
        } else {
            lappend ::ungated($clock) [lindex $entry 0]
        }
    }
}

set gate_rows {}
dict for {gate clock_pin_name} $register_gates {
    set clock_pin [get_pins $clock_pin_name]
    set clock [gate_clock $clock_pin]
    if {$clock eq ""} {
        fail gate_clock "no functional clock reaches the clock pin of $gate"
        continue
    }
    if {![info exists ungated($clock)]} {
        sort_sinks $clock
    }
    set sinks {}
    if {[info exists bank($gate,$clock)]} {
        set sinks [lsort -real $bank($gate,$clock)]
    }
    set row [list [string map {\\ {}} $gate] $clock [llength $sinks] [format %.3f [get_property $clock_pin arrival_max_rise]]]
    if {[llength $sinks] == 0 || [llength $ungated($clock)] == 0} {
        lappend row - - - -
    } else {
        set reference [lsort -real $ungated($clock)]
        lappend row [format %.3f [lindex $sinks 0]] [format %.3f [lindex $sinks end]] \
            [format %+.3f [expr {[mean $sinks] - [mean $reference]}]] \
            [format %+.3f [expr {[lindex $sinks end] - [lindex $reference end]}]]
    }
    lappend gate_rows $row
}

set gate_rows [lsort -index 0 $gate_rows]
set gate_format "%-50s %-9s %6s %9s %9s %9s %12s %14s"
puts "register gates $corner: [dict size $register_gates], arrivals in ns, offsets from the ungated registers of the gate's clock"
puts [format "gate $gate_format" instance clock sinks clock_pin earliest latest mean_offset latest_offset]
foreach row $gate_rows {
    puts [format "gate $gate_format" {*}$row]
}
foreach name $functional_clocks {
    if {[info exists ungated($name)] && [llength $ungated($name)] > 0} {
        set reference [lsort -real $ungated($name)]
        puts [format "ungated %s: %d registers, earliest %.3f, mean %.3f, latest %.3f" $name [llength $reference] \
                  [lindex $reference 0] [mean $reference] [lindex $reference end]]
    }
}
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set handle [open [regsub {(\.sinks)?\.tsv$} $::env(CHECK_REPORT) {}].gates.tsv w]
    puts $handle "gate\tclock\tsinks\tclock_pin_ns\tearliest_ns\tlatest_ns\tmean_offset_ns\tlatest_offset_ns"
    foreach row $gate_rows {
        puts $handle [join $row "\t"]
    }
    close $handle
}

# BETWEEN CLOCKS
# The three clocks leave the root through the same clock mux, so every pair shares a path.
foreach {first second} {clk_core clk_half clk_core clk_qtr clk_half clk_qtr} {
    if {[llength $arrivals($first)] == 0 || [llength $arrivals($second)] == 0} {
        fail "skew_${first}_${second}" "a clock of the pair reaches no sink"
        continue
    }
    lassign [spread [concat $arrivals($first) $arrivals($second)]] skew low high
    puts [format "%-19s %-8s skew %.3f ns, from %s to %s" "$first-$second" $corner $skew [sink_text $low] [sink_text $high]]
    if {$skew > $skew_limit} {
        fail "skew_${first}_${second}" "[format %.3f $skew] ns between [lindex $low 2] and [lindex $high 2] (limit $skew_limit)"
    }
}

finish
