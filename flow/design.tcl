# CONSTRAINTS
# Each object query of the SDC must find something, because a constraint that names nothing is lost
# without an error. The queries are wrapped while the file is read.
set ::sdc_unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::sdc_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::sdc_unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query {}
    rename ::sdc_$query ::$query
}
if {[llength $::sdc_unmatched] > 0} {
    error "the SDC names nothing with: [join $::sdc_unmatched {; }]"
}

# WIRES AND CELLS
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# TOOL SETTINGS
# Settings that only the place-and-route tool knows stand with the tools, which name their file.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}
