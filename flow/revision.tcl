# REVISION CELLS
# Each bit of the revision field is a tie-high and tie-low pair, with the bit's net on one of them. The
# cell in use goes beside the read multiplexer cell that its net drives, and the other one right beside
# it, so that a metal-only change can move the net across with a short wire.
set block [ord::get_db_block]
set revision_cells [lmap inst [$block getInsts] {
    expr {[string match $::env(REVISION_CELLS) [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
}]
if {[llength $revision_cells] != 2 * $::env(REVISION_BITS)} {
    error "[llength $revision_cells] cells match $::env(REVISION_CELLS), [expr {2 * $::env(REVISION_BITS)}] expected"
}

# The two cells of a pair share their parent's name.
proc revision_pair_key {inst} {
    set name [string map {\\ {}} [$inst getName]]
    return [string range $name 0 [expr {[string last . $name] - 1}]]
}
proc revision_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    return [$load getInst]
                }
            }
        }
    }
    return ""
}
set pairs [dict create]
foreach inst $revision_cells {
    dict lappend pairs [revision_pair_key $inst] $inst
}

# Each pair is locked on the sites right of its load, in the load's row, so that the legalization
# cannot part it; a pair that would overlap another moves on by its own width.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set taken {}
dict for {key cells} $pairs {
    set used [lmap inst $cells {expr {[revision_load $inst] ne "" ? $inst : [continue]}}]
    if {[llength $cells] != 2 || [llength $used] != 1} {
        error "revision pair $key has [llength $cells] cells, [llength $used] of them in use"
    }
    set used [lindex $used 0]
    set spare [lindex [lmap inst $cells {expr {$inst ne $used ? $inst : [continue]}}] 0]
    set load [revision_load $used]
    lassign [$load getLocation] load_x load_y
    set row ""
    foreach candidate $rows {
        set box [$candidate getBBox]
        if {$load_x >= [$box xMin] && $load_x < [$box xMax] &&
            ($row eq "" || abs([$box yMin] - $load_y) < abs([[$row getBBox] yMin] - $load_y))} {
            set row $candidate
        }
    }
    set y [[$row getBBox] yMin]
    set width [expr {[[$used getMaster] getWidth] + [[$spare getMaster] getWidth]}]
    set x [expr {$load_x + [[$load getMaster] getWidth]}]
    set x [expr {[[$row getBBox] xMin] + ($x - [[$row getBBox] xMin]) / $site_width * $site_width}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach place $taken {
            lassign $place taken_x taken_y
            if {$taken_y == $y && $x < $taken_x + $width && $taken_x < $x + $width} {
                set x [expr {$taken_x + $width}]
                set moved 1
            }
        }
    }
    lappend taken [list $x $y]
    foreach inst [list $used $spare] {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr x [[$inst getMaster] getWidth]
    }
}
puts "revision cells: [dict size $pairs] pairs beside their read multiplexer cells"
