# Integrated clock gate cells of Liberty files, as a dict of cell name to its enable and clock pin names.
# The timer has no property for them, so the cells are taken from the Liberty text.
proc clock_gate_cells {libs} {
    set cells {}
    foreach lib $libs {
        set stream [open $lib]
        set cell ""
        set pin ""
        set gate 0
        while {[gets $stream line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                set cell $name
                set gate 0
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                set pin $name
            } elseif {[regexp {clock_gating_integrated_cell\s*:} $line]} {
                set gate 1
            } elseif {$gate && [regexp {clock_gate_(enable|clock)_pin\s*:\s*"?true} $line -> role]} {
                dict set cells $cell $role $pin
            }
        }
        close $stream
    }
    dict for {cell roles} $cells {
        if {![dict exists $roles enable] || ![dict exists $roles clock]} {
            dict unset cells $cell
        }
    }
    return $cells
}
