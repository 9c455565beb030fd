# PORT BUFFERS
# Every port but the clocks meets a buffer of its own: an input drives one buffer and nothing else, an
# output is driven by a buffer that drives nothing else. Hold repair may turn one into a delay cell, and
# antenna diodes on the port's net don't count.
# Returns the ports that miss theirs, each as {name direction}.
proc ports_without_buffers {} {
    set block [ord::get_db_block]
    set clock_ports [dict create]
    foreach port [all_inputs] {
        dict set clock_ports [get_full_name $port] 1
    }
    foreach port [all_inputs -no_clocks] {
        dict unset clock_ports [get_full_name $port]
    }
    set missing {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $clock_ports [$bterm getName]]} {
            continue
        }
        set cells {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![string match *antenna* [$master getName]]} {
                lappend cells [list [[$iterm getMTerm] getName] [$master getName] [$iterm isOutputSignal]]
            }
        }
        # Unread inputs have nothing to buffer.
        if {[llength $cells] == 0 && [$bterm getIoType] eq "INPUT"} {
            continue
        }
        set buffered [expr {[llength $cells] == 1 && [regexp {_(buf|dlygate)} [lindex $cells 0 1]] &&
                            [lindex $cells 0 2] == ([$bterm getIoType] eq "OUTPUT")}]
        if {!$buffered} {
            lappend missing [list [$bterm getName] [$bterm getIoType]]
        }
    }
    return $missing
}

# A repair may take out a port's buffer or hang logic on the port's net. Inputs get a new buffer in
# front of their loads; an output that lost its own fails the stage.
proc keep_port_buffers {} {
    if {$::env(DONT_BUFFER_PORTS)} {
        return
    }
    set block [ord::get_db_block]
    set added 0
    foreach port [ports_without_buffers] {
        lassign $port name direction
        if {$direction eq "INPUT"} {
            set net [[$block findBTerm $name] getNet]
            insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] -buffer_name port_buffer \
                -net_name port_net
            incr added
        }
    }
    set missing [ports_without_buffers]
    puts "port buffers: $added added, [llength $missing] ports without one"
    if {[llength $missing] > 0} {
        error "ports without a buffer of their own: [lrange $missing 0 7]"
    }
}

# PORT HOLD
proc drives_match {inst pattern} {
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Each port that a pattern names gets a delay cell next to its buffer: after an input's buffer, in
# front of its loads, or before an output's buffer. An input given as PORT=PATTERN pads only the
# loads whose instance names match the pattern, and an entry ending in @CELL takes that delay cell.
proc pad_port_hold {entries} {
    set block [ord::get_db_block]
    set bterms {}
    foreach entry $entries {
        lassign [split $entry @] entry hold_cell
        if {$hold_cell eq ""} {
            set hold_cell $::env(PORT_HOLD_CELL)
        }
        lassign [split $entry =] port_pattern pattern
        set found 0
        foreach bterm [$block getBTerms] {
            if {[string match $port_pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend bterms [list $bterm $pattern $hold_cell]
                incr found
            }
        }
        if {$found == 0} {
            error "no port matches $port_pattern"
        }
    }
    foreach item $bterms {
        lassign $item bterm pattern hold_cell
        set name [$bterm getName]
        set buffer ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[regexp {_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            error "port $name has no buffer of its own"
        }
        set cell_name [string map {\[ _ \] _} $name]_hold
        if {[$bterm getIoType] eq "OUTPUT"} {
            set groups [list [list [get_pins [$buffer getName]/A]]]
        } else {
            # The loads that match are found through the buffers and inverters of the port's net,
            # and each net that reaches some gets one cell before them. A gate that drives a match
            # directly is padded at its input from the port, so that its other inputs keep their
            # timing.
            set groups {}
            set queue [list [[$buffer findITerm X] getNet]]
            while {[llength $queue] > 0} {
                set queue [lassign $queue net]
                set loads {}
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend queue [$output getNet]
                            }
                        }
                    } elseif {$pattern eq "" || [string match $pattern [$inst getName]] ||
                              [drives_match $inst $pattern]} {
                        lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                    }
                }
                if {[llength $loads] > 0} {
                    lappend groups $loads
                }
            }
            if {[llength $groups] == 0} {
                error "port $name reaches no loads that match $pattern"
            }
        }
        set count 0
        foreach loads $groups {
            insert_buffer -buffer_cell $hold_cell -load_pins $loads -buffer_name $cell_name \
                -net_name ${cell_name}_net
            incr count [llength $loads]
        }
        puts "port hold: [llength $groups] delay cells before $count loads of $name"
    }
}

# PORT BRANCH
# The gate in front of the delay cell named by the pattern reads the port buffer's output, not a buffer
# of a repair tree behind it.
proc port_branch_from_buffer {port pattern} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq ""} {
        error "port $port has no buffer"
    }
    set buffer_net [[$port_buffer findITerm X] getNet]
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} {
        error "[llength $cells] delay cells match $pattern"
    }
    set delay_cell [$block findInst [get_full_name [lindex $cells 0]]]
    set gate [[[$delay_cell findITerm A] getNet] getFirstOutput]
    if {$gate eq "NULL"} {
        error "the delay cell [$delay_cell getName] has no driver"
    }
    set gate [$gate getInst]
    # Hold repair may also have put buffers between the port and the buffer that feeds the gate, so the
    # chain is followed back through buffers to the port buffer's own net.
    foreach input [$gate getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
        }
        set net [$input getNet]
        set skipped {}
        while {[$net getName] ne [$buffer_net getName]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {_buf_} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            lappend skipped [[$driver getInst] getName]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {[$net getName] eq [$buffer_net getName] && [llength $skipped] > 0} {
            $input disconnect
            $input connect $buffer_net
            puts "port branch: [$gate getName] reads [$buffer_net getName] in place of [join $skipped {, }]"
            break
        }
    }

    # Other loads of the gate, such as logic that shares its inversion of the port, move to a copy of the
    # gate, so that the gate drives the delay cell alone.
    set gate_output ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate_output $iterm
        }
    }
    set others {}
    foreach iterm [[$gate_output getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$delay_cell getName]} {
            lappend others $iterm
        }
    }
    if {[llength $others] > 0} {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_branch"]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set copy_net [odb::dbNet_create $block "[$gate getName]_branch_net"]
        [$copy findITerm [[$gate_output getMTerm] getName]] connect $copy_net
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation {*}[$gate getLocation]
        $copy setPlacementStatus PLACED
        global_connect
        puts "port branch: [llength $others] other loads of [$gate getName] moved to [$copy getName]"
    }

    # The chip's hold on the port counts on this branch's delay at the fast corner, and the clear's
    # recovery at the slow corner has about twice as much to spare. The gates on either side of the
    # delay cell take their smallest size, which adds about 25 ps at fast and 50 ps at slow.
    set sink [[[$delay_cell findITerm X] getNet] getITerms]
    foreach inst [list $gate {*}[lmap iterm $sink {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]] {
        set master [[$inst getMaster] getName]
        set smallest [regsub {_[0-9]+$} $master _1]
        if {$smallest ne $master && [[ord::get_db] findMaster $smallest] ne "NULL"} {
            replace_cell [$inst getName] $smallest
            puts "port branch: [$inst getName] from $master to $smallest"
        }
    }
}
