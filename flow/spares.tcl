# SPARE CELLS
# Groups of unused cells for later metal-only changes, on a grid over the standard-cell area and on a
# finer grid over the busiest units. They come after the scan chains, so that no spare flop joins one,
# and before the first legalization, which gives them their sites.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# GROUP
set spare_masters {}
set group_width 0
foreach entry $::env(SPARE_MIX) {
    lassign [split $entry :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare master $name is not in the libraries"
    }
    lappend spare_masters $master $count
    incr group_width [expr {$count * [$master getWidth]}]
}
set tie_high [$db findMaster sg13g2_tiehi]
set tie_low [$db findMaster sg13g2_tielo]
incr group_width [expr {[$tie_high getWidth] + [$tie_low getWidth]}]

# KEEP-OUTS
# The SRAMs with their halos, the channels and their mouths, and the clock root's rows at clk_core.
set clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
        lappend keep_outs [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
            [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [[$block findBTerm clk_core] getFirstPinLocation] found clock_x clock_y
set root_reach [expr {round($::env(SPARE_ROOT_KEEP_OUT) * $dbu)}]
lappend keep_outs [list [expr {$clock_x - $root_reach}] [$core yMin] [expr {$clock_x + $root_reach}] \
    [expr {[$core yMin] + $root_reach}]]

proc spare_fits {x y width height keep_outs clearance core} {
    if {$x - $clearance < [$core xMin] || $y - $clearance < [$core yMin] ||
        $x + $width + $clearance > [$core xMax] || $y + $height + $clearance > [$core yMax]} {
        return 0
    }
    foreach box $keep_outs {
        lassign $box x1 y1 x2 y2
        if {$x < $x2 + $clearance && $x + $width > $x1 - $clearance &&
            $y < $y2 + $clearance && $y + $height > $y1 - $clearance} {
            return 0
        }
    }
    return 1
}

# GRID
# A finer grid, centred on the middle four fifths of each busy unit's cells, comes first; the base
# grid's points fill in where no point of it lies within three quarters of the fine pitch.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set dense_pitch [expr {round($::env(SPARE_DENSE_PITCH) * $dbu)}]
set spacing [expr {0.75 * $dense_pitch}]
proc point_taken {points x y spacing} {
    foreach point $points {
        if {abs([lindex $point 0] - $x) < $spacing && abs([lindex $point 1] - $y) < $spacing} {
            return 1
        }
    }
    return 0
}
set points {}
foreach pattern $::env(SPARE_DENSE_UNITS) {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        error "no cells match the busy unit $pattern"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 10}]
    set high [expr {[llength $xs] - 1 - [llength $xs] / 10}]
    set columns [expr {([lindex $xs $high] - [lindex $xs $low]) / $dense_pitch + 1}]
    set lines [expr {([lindex $ys $high] - [lindex $ys $low]) / $dense_pitch + 1}]
    set centre_x [expr {([lindex $xs $low] + [lindex $xs $high]) / 2}]
    set centre_y [expr {([lindex $ys $low] + [lindex $ys $high]) / 2}]
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {round($centre_x + ($i - ($columns - 1) / 2.0) * $dense_pitch)}]
            set y [expr {round($centre_y + ($j - ($lines - 1) / 2.0) * $dense_pitch)}]
            if {![point_taken $points $x $y $spacing]} {
                lappend points [list $x $y dense]
            }
        }
    }
}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {![point_taken $points $x $y $spacing]} {
            lappend points [list $x $y base]
        }
    }
}

# PLACES
# Each group stands in one row from its point on, with the row's orientation.
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
proc row_at {rows x y width} {
    set best ""
    foreach row $rows {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
        }
        if {$best eq "" || abs([$box yMin] - $y) < $best_distance} {
            set best $row
            set best_distance [expr {abs([$box yMin] - $y)}]
        }
    }
    return $best
}
# A point of the finer grid that falls in a keep-out, such as the clock and reset logic's at the clock
# root, takes the nearest free place up to two group widths west or east.
set row_height [[[lindex $rows 0] getSite] getHeight]
set group_places {}
foreach point $points {
    lassign $point x y kind
    set shifts [expr {$kind eq "dense" ? {0 -1 1 -2 2} : {0}}]
    foreach shift $shifts {
        set group_x [expr {$x - $group_width / 2 + $shift * $group_width}]
        set group_x [expr {[$core xMin] + ($group_x - [$core xMin]) / $site_width * $site_width}]
        set row [row_at $rows $group_x $y $group_width]
        if {$row eq ""} {
            continue
        }
        set group_y [[$row getBBox] yMin]
        if {[spare_fits $group_x $group_y $group_width $row_height $keep_outs $clearance $core]} {
            lappend group_places [list $group_x $group_y [$row getOrient] $kind]
            break
        }
    }
}
set dense_count [llength [lsearch -all -index 3 $group_places dense]]
puts "spare grid: [llength $group_places] groups, [expr {[llength $group_places] - $dense_count}] on the base grid, $dense_count in the busy units"
if {[llength $group_places] != $::env(SPARE_GROUPS)} {
    error "the spare grid gives [llength $group_places] groups, SPARE_GROUPS is $::env(SPARE_GROUPS)"
}

# INSTANCES
# Every input is tied to the group's own tie cells, the flop's clock, data and reset low, so that it is
# held in reset and loads no clock. The outputs stay open.
set index 0
set spare_area 0
foreach place [lsort -index 1 -integer [lsort -index 0 -integer $group_places]] {
    lassign $place x y orient kind
    set prefix spare_$index
    set one [odb::dbNet_create $block ${prefix}_one]
    set zero [odb::dbNet_create $block ${prefix}_zero]
    set cells {}
    foreach {master count} $spare_masters {
        set kind_name [string map {sg13g2_ {}} [$master getName]]
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [list $master ${kind_name}_$k]
        }
    }
    # The ties stand in the middle, where the legalization keeps them among their loads.
    set middle [expr {[llength $cells] / 2}]
    set cells [linsert $cells $middle [list $tie_high tiehi] [list $tie_low tielo]]
    foreach cell $cells {
        lassign $cell master suffix
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$master eq $tie_high && $pin eq "L_HI"} {
                $iterm connect $one
            } elseif {$master eq $tie_low && $pin eq "L_LO"} {
                $iterm connect $zero
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [expr {[$master findMTerm Q] ne "NULL" ? $zero : $one}]
            }
        }
    }
    incr index
}
puts [format "spare cells: %d groups, %.1f um2" $index [expr {$spare_area / double($dbu * $dbu)}]]
