# One corner and one mode a session, as the sign-off times them. With several corners in one session
# a generated clock takes the slow corner's latency up to its gate at the fast one too.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set_thread_count $::env(HANDOFF_THREADS)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The SDC is sourced at the top level, so that the variables it sets can be read back below.
set ::clock_tree_built 1
set known_globals [concat [info globals] known_globals sdc_variables name]
source $::env(HANDOFF_SDC)
set sdc_variables {}
foreach name [lsort [info globals]] {
    if {$name ni $known_globals} {
        lappend sdc_variables $name
    }
}

# VARIABLES
set out [open $::env(HANDOFF_ARRIVALS) w]
puts $out "corner\t$::env(HANDOFF_CORNER)"
set clocks {}
foreach name $sdc_variables {
    set value [set ::$name]
    if {[lindex $value 0] eq "-clock" && [llength $value] == 4 && [lindex $value 2] eq "-reference_pin"} {
        set clock [lindex $value 1]
        lappend clocks $clock
        puts $out [join [list arrival $name $clock [get_full_name [lindex $value 3]]] \t]
    } elseif {[llength $value] > 0 && [lsort -unique [lmap object $value {sta::object_type $object}]] eq "Port"} {
        puts $out [join [concat ports $name [lsort [lmap port $value {get_full_name $port}]]] \t]
    } else {
        error "$name holds neither a clock arrival with a reference pin nor ports: $value"
    }
}

# REGISTER ARRIVALS
# Each rising-edge register's clock arrival, midway between early and late, from the clock's rising
# edge. Macros and the registers of clocks generated from this one are left out. The mean is checked
# against the one that the SDC's helper takes.
foreach clock [lsort -unique $clocks] {
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        if {[lmap other [get_property $pin clocks] {get_name $other}] ne [list $clock]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set arrival [expr {($early + $late) / 2 - $rise}]
        set total [expr {$total + $arrival}]
        incr count
        puts $out [join [list register $clock [get_full_name $pin] [format %.9f $arrival]] \t]
    }
    set own [expr {$total / $count}]
    set helper [mean_clock_arrival $clock]
    if {abs($own - $helper) > 1e-6} {
        error "$clock: mean arrival $own ns over $count registers, the helper's is $helper ns"
    }
    puts $out [join [list mean $clock [format %.9f $helper] $count] \t]
}
puts $out end
close $out
puts "arrivals: [llength $clocks] clock variables written to $::env(HANDOFF_ARRIVALS)"
