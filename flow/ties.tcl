# CONSTANT NETS
# The repairs buffer the nets of the tie cells like any other, into chains of buffers and inverters
# that run hundreds of microns to the reset pins of the flops without a reset. The timer takes these
# nets as constant and checks no slew on them, while sign-off does (4.6 ns against 2.5 ns). Every load
# behind such a chain is put back on a tie cell of its own level, beside it, and the chain goes.
# The spare groups' ties and the revision cells are left out, as drivers and as loads: a later
# metal-only change needs them where they are, and no new tie cell can be added then.
proc kept_cell {inst} {
    set name [string map {\\ {}} [$inst getName]]
    expr {[string match spare_* $name] || [string match $::env(REVISION_CELLS) $name]}
}

# Their nets are marked, so that no repair buffers them.
proc keep_tie_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![kept_cell $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                $net setDoNotTouch 1
                dict set nets [$net getName] 1
            }
        }
    }
    puts "kept tie nets: [dict size $nets]"
}

proc tie_constant_loads {} {
    set block [ord::get_db_block]
    set tie_pins {sg13g2_tiehi L_HI 1 sg13g2_tielo L_LO 0}
    set tie_nets [dict create]
    set values [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        if {[kept_cell $inst]} {
            continue
        }
        foreach {master pin value} $tie_pins {
            if {[[$inst getMaster] getName] eq $master} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    dict set values [$net getName] $value
                    dict set tie_nets $value $net
                    lappend queue $net
                }
            }
        }
    }

    # Walks from the ties through buffers and inverters to the first other cell.
    set chain {}
    set loads {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set value [dict get $values [$net getName]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[kept_cell $inst]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set output NULL
            if {[string match sg13g2_buf_* $master]} {
                set output [$inst findITerm X]
                set next $value
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [$inst findITerm Y]
                set next [expr {1 - $value}]
            }
            # A buffer that drives a port stays, as the port's own buffer.
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK" ||
                [llength [[$output getNet] getBTerms]] > 0} {
                lappend loads $iterm $value
                continue
            }
            lappend chain $inst
            dict set values [[$output getNet] getName] $next
            lappend queue [$output getNet]
        }
    }
    if {[llength $chain] == 0} {
        puts "constant nets: no buffers or inverters behind the tie cells"
        return
    }

    # The loads are grouped by place, in squares of the tie reach, at most the fanout limit to a group;
    # each group gets a new tie cell at its first load, which the legalization then moves aside.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round($::env(TIE_REACH) * $dbu)}]
    set groups [dict create]
    foreach {iterm value} $loads {
        lassign [$iterm getAvgXY] found x y
        dict lappend groups [list $value [expr {$x / $reach}] [expr {$y / $reach}]] $iterm
    }
    set masters [dict create 1 [[ord::get_db] findMaster sg13g2_tiehi] 0 [[ord::get_db] findMaster sg13g2_tielo]]
    set ports [dict create 1 L_HI 0 L_LO]
    set count 0
    dict for {key iterms} $groups {
        set value [lindex $key 0]
        for {set first 0} {$first < [llength $iterms]} {incr first $::env(TIE_FANOUT)} {
            set members [lrange $iterms $first [expr {$first + $::env(TIE_FANOUT) - 1}]]
            incr count
            while {[$block findInst tie_constant_$count] ne "NULL"} {
                incr count
            }
            set tie [odb::dbInst_create $block [dict get $masters $value] tie_constant_$count]
            set net [odb::dbNet_create $block tie_constant_${count}_net]
            [$tie findITerm [dict get $ports $value]] connect $net
            lassign [[lindex $members 0] getAvgXY] found x y
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }

    # The chains and the ties that fed them go.
    set old_ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} &&
            ![string match tie_constant_* [$inst getName]] && ![kept_cell $inst]} {
            lappend old_ties $inst
        }
    }
    foreach inst [concat $chain $old_ties] {
        set output_net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output_net [$iterm getNet]
            }
        }
        if {$output_net ne "NULL" && [lsearch $old_ties $inst] >= 0 &&
            ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]] > 0)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
            odb::dbNet_destroy $output_net
        }
    }
    puts "constant nets: [llength $chain] buffers and inverters removed, [expr {[llength $loads] / 2}] loads on $count tie cells"
}
