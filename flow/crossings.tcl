read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(CROSSING_LIBS) {
    read_liberty $lib
}
read_def $::env(CROSSING_DEF)
set_thread_count $::env(CROSSING_THREADS)
if {$::env(CROSSING_SPEF) ne ""} {
    read_spef $::env(CROSSING_SPEF)
} else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
}
set out $::env(CROSSING_OUT)
set clocks $::env(CROSSING_CLOCKS)

# Names of an exception's objects, so that they can be matched to paths.
proc object_names {objects} {
    set names {}
    foreach object $objects {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} {
            if {[catch {get_full_name $object} name]} {
                set name [get_name $object]
            }
            lappend names [list $kind $name]
        } else {
            lappend names [list text $object]
        }
    }
    return $names
}

# CONSTRAINTS
# Each exception is recorded as the SDC sets it, in order, with the objects that it names.
set exceptions [open $out/exceptions.txt w]
set exception_count 0
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
                        set_disable_timing}
foreach command $exception_commands {
    rename ::$command ::crossing_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set stream $::crossing_exception_stream
        puts $stream "exception [incr ::crossing_exception_count] COMMAND"
        set switch ""
        foreach word $args {
            if {[string match -* $word] && ![string is double $word]} {
                set switch $word
                puts $stream "  switch $word"
                continue
            }
            foreach pair [object_names $word] {
                puts $stream "  object $switch [lindex $pair 0] [lindex $pair 1]"
            }
            set switch ""
        }
        return [::crossing_COMMAND {*}$args]
    }]
}
set ::crossing_exception_stream $exceptions
set ::crossing_exception_count 0
set ::clock_tree_built 1
read_sdc $::env(CROSSING_SDC)
foreach command $exception_commands {
    rename ::$command {}
    rename ::crossing_$command ::$command
}
close $exceptions
write_sdc $out/constraints.sdc

# PORTS BY CLOCK
set port_clock {}
set stream [open $out/constraints.sdc]
foreach line [split [read $stream] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{?([^\]\}]+)\}?\].*\[get_ports \{([^\}]+)\}\]\s*$} \
            $line -> direction clock ports]} {
        foreach port $ports {
            dict set port_clock $direction $port $clock
        }
    }
}
close $stream

# CLOCKS AND REGISTERS
# A register of a divided clock is listed under clk_core too, so each register is given to the clock
# with the fewest registers among those that list it.
set owner {}
set sizes {}
foreach clock $clocks {
    set cells [all_registers -clock $clock -cells]
    dict set sizes $clock [llength $cells]
    foreach cell $cells {
        set name [get_full_name $cell]
        if {![dict exists $owner $name] || [dict get $sizes [dict get $owner $name]] > [llength $cells]} {
            dict set owner $name $clock
        }
    }
}
proc owned {pins clock} {
    set kept {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict get $::owner [string range $name 0 [expr {[string last / $name] - 1}]]] eq $clock} {
            lappend kept $pin
        }
    }
    return $kept
}

# CLOCK GATES
# Integrated clock gates are not registers to the timer, but their enable pins are checked against the
# clock at their clock pin.
source [file join [file dirname [info script]] clock_gates.tcl]
set gate_cells [clock_gate_cells $::env(CROSSING_LIBS)]
set gate_clock {}
dict for {cell roles} $gate_cells {
    foreach inst [get_cells -quiet -filter "ref_name == $cell" *] {
        set name [get_full_name $inst]
        set enable [get_pins $name/[dict get $roles enable]]
        set best ""
        foreach clock [get_property [get_pins $name/[dict get $roles clock]] clocks] {
            set clock [get_name $clock]
            if {$clock in $clocks && ($best eq "" || [dict get $sizes $clock] < [dict get $sizes $best])} {
                set best $clock
            }
        }
        dict set gate_clock [get_full_name $enable] [expr {$best eq "" ? "none" : $best}]
    }
}

set objects [open $out/objects.txt w]
foreach clock $clocks {
    puts $objects "clock $clock [get_property [get_clocks $clock] period]"
}
dict for {name clock} $owner {
    puts $objects "register $clock $name"
}
foreach clock $clocks {
    foreach pin [owned [all_registers -clock $clock -data_pins] $clock] {
        puts $objects "data $clock [get_full_name $pin]"
    }
}
dict for {pin clock} $gate_clock {
    puts $objects "gate $clock $pin"
}
foreach direction {input output} {
    if {[dict exists $port_clock $direction]} {
        dict for {port clock} [dict get $port_clock $direction] {
            puts $objects "$direction $clock $port"
        }
    }
}
close $objects

# STRUCTURE
# Every endpoint that a clock's registers or ports reach, through the arcs that the timer uses.
set reach [open $out/reach.txt w]
foreach clock $clocks {
    set sources [owned [all_registers -clock $clock -output_pins] $clock]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[dict exists $port_clock input $name] && [dict get $port_clock input $name] eq $clock} {
            lappend sources $port
        }
    }
    foreach pin [get_fanout -from $sources -endpoints_only -trace_arcs enabled] {
        puts $reach "$clock [get_full_name $pin]"
    }
}
close $reach

# TIMED PATHS
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} {
            continue
        }
        foreach delay {max min} {
            report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                -group_path_count 1000000 -endpoint_path_count 1 -format full -digits 3 \
                > $out/${launch}-${capture}.$delay.rpt
        }
    }
}

# The worst path from each clock into each gate enable, crossing or not.
set enables [get_pins [dict keys $gate_clock]]
foreach launch $clocks {
    foreach delay {max min} {
        report_checks -from [get_clocks $launch] -to $enables -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1 -format full -digits 3 \
            > $out/gates-${launch}.$delay.rpt
    }
}
puts "crossing data written: $out"
