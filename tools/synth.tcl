# LIBRARIES
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(THREADS)

# SOURCES
# The file list has one source a line, relative to the project root; comments start with # or //.
set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {(//|#).*} $line {}]]
    if {$line ne ""} { lappend sources $line }
}
close $list
read_rtl -top $::env(TOP) {*}$sources

# RULES
# The registers stay as written, so that the netlist can be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {*}$::env(RESET_PORTS)
if {$::env(SYNTH_UNITS) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_UNITS)
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)
# The core clock gate is always enabled and half of the revision tie cells drive nothing, and synthesis
# removes such cells unless they are kept by name.
set_dont_touch [get_cells $::env(SYNTH_KEEP_CELLS)]

# SYNTHESIS
synthesize -stages $::env(SYNTH_STAGES)

# REPORTS
set out_dir $::env(SYNTH_DIR)
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -group_count 10 -format end > $out_dir/synth_endpoints.txt
report_checks -path_count 3 > $out_dir/synth_paths.txt
report_check_types > $out_dir/synth_electrical.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
write_netlist -flat -paths $::env(SYNTH_NETLIST)
