# One corner and one mode a session, read as the timing model was written.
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
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# REFERENCE REGISTERS
# The SDC's port budgets count from the clock's arrival at the register that at_mean_arrival picks.
set out [open $::env(HANDOFF_REFERENCE) w]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "$name has no reference register: $words"
    }
    set pin [lindex $words 3]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set early [expr {[get_property $pin arrival_min_rise] - $rise}]
    set late [expr {[get_property $pin arrival_max_rise] - $rise}]
    puts $out [join [list reference $name [format %.6f $early] [format %.6f $late] [get_full_name $pin]] \t]
}
close $out
