# The hand-off SDC alone, on the final netlist with the sign-off's parasitics and this corner's
# libraries. It must stand without the sign-off's helper, which a chip team does not have.
set sdc $::env(HANDOFF_SDC)
set stream [open $sdc]
set text [read $stream]
close $stream
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_tree_built} {
    if {[string first $word $text] >= 0} {
        error "$sdc names $word"
    }
}

sta::set_thread_count $::env(HANDOFF_THREADS)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design sfs
read_spef $::env(HANDOFF_SPEF)
read_sdc $sdc

# WORST SLACK BY CHECK
# Paths to output ports count apart from those to registers and macros, and recovery and removal
# apart from setup and hold, by the check at the path's end.
set worst {}
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [$end pin]
        set role [$end check_role]
        if {[$pin is_top_level_port]} {
            set check [expr {$side eq "max" ? "output_setup" : "output_hold"}]
        } elseif {$role in {recovery removal}} {
            set check $role
        } else {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
        }
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack [get_full_name $pin] $role]
        }
    }
}

set out [open $::env(HANDOFF_SLACK) w]
puts $out "mode\t$::env(HANDOFF_MODE)"
puts $out "corner\t$::env(HANDOFF_CORNER)"
foreach check [lsort [dict keys $worst]] {
    lassign [dict get $worst $check] slack pin role
    puts $out [join [list slack $check [format %.6f $slack] $pin $role] \t]
}
puts $out end
close $out
report_checks -path_delay min_max -format end -group_path_count 1
