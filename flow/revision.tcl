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

# A pair shares its name but for the tie's level.
proc revision_pair_key {inst} {
    regsub -all -nocase {(tie)?(hi|lo|high|low|one|zero)} [string map {\\ {}} [$inst getName]] {} key
    return $key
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

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {key cells} $pairs {
    set used [lmap inst $cells {expr {[revision_load $inst] ne "" ? $inst : [continue]}}]
    if {[llength $cells] != 2 || [llength $used] != 1} {
        error "revision pair $key has [llength $cells] cells, [llength $used] of them in use"
    }
    set used [lindex $used 0]
    set spare [lindex [lmap inst $cells {expr {$inst ne $used ? $inst : [continue]}}] 0]
    set load [revision_load $used]
    lassign [$load getLocation] x y
    set x [expr {$x + [[$load getMaster] getWidth]}]
    set x [expr {$x / $site_width * $site_width}]
    foreach inst [list $used $spare] {
        $inst setOrient [$load getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
}
puts "revision cells: [dict size $pairs] pairs beside their read multiplexer cells"
