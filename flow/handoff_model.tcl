# Only this corner's libraries are read. With several corners in one session the fast model takes the
# slow clock-to-output, which hides hold misses at the top.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set_thread_count $::env(HANDOFF_THREADS)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# MODEL
set name $::env(HANDOFF_MODEL)
write_timing_model -library_name $name -cell_name sfs $::env(HANDOFF_DIR)/$name.lib
report_checks -path_delay min_max -format end -group_path_count 1
