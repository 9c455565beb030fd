read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# PARASITICS
# One nominal extraction with the kit's rules; the corners' files differ only in their capacitance unit.
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_WORK)/sfs_nominal.spef
