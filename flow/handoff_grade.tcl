# SECTION
# The hand-off SDC holds no variables, so the project SDC's SPEED GRADE section is evaluated alone, at the
# grade in SFS_GRADE, and the commands below it read its variables as numbers. An SDC without the section
# is copied as it is.
set stream [open $::env(HANDOFF_SDC)]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set first [lsearch -exact $lines "# SPEED GRADE"]
if {$first < 0} {
    set graded [join $lines \n]
} else {
    set last [expr {$first + 1}]
    while {$last < [llength $lines] && ![regexp {^# [A-Z][A-Z ]*$} [lindex $lines $last]]} {
        incr last
    }

    # VALUES
    set session [interp create]
    set known [$session eval {info globals}]
    $session eval [join [lrange $lines $first [expr {$last - 1}]] \n]
    set values {}
    foreach name [lsort [$session eval {info globals}]] {
        if {$name ni $known} {
            dict set values $name [$session eval [list set ::$name]]
        }
    }
    interp delete $session

    # SUBSTITUTION
    set body [join [lrange $lines $last end] \n]
    set written {}
    dict for {name value} $values {
        if {![string is double -strict $value]} {
            error "$name of the SPEED GRADE section is $value, not a number"
        }
        set count [regsub -all "\\\$${name}\\M" $body $value body]
        if {$count} {
            lappend written "$name $value"
        }
    }
    set head [lrange $lines 0 [expr {$first - 1}]]
    lappend head "# SPEED GRADE" "# Grade $::env(SFS_GRADE), written in: [join $written {, }]" ""
    set graded [join [concat $head [list $body]] \n]
}

set stream [open $::env(HANDOFF_GRADED_SDC) w]
puts $stream $graded
close $stream
puts "graded SDC: $::env(HANDOFF_GRADED_SDC) at grade $::env(SFS_GRADE)"
