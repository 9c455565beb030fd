read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_db $::env(HANDOFF_DB)
set_thread_count $::env(HANDOFF_THREADS)
set out $::env(HANDOFF_DIR)

# ABSTRACT
# Every layer that the block uses is blocked whole over its outline, so the top routes only above it
# and reaches the pins from outside. The supply pins are the TopMetal1 straps.
write_abstract_lef -bloat_occupied_layers $out/sfs.lef

# NETLIST
write_verilog $out/sfs.v
