# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# PICTURE
# Exactly the die, so that the changed cells can be marked on it by their places.
set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_block] getDefUnits]
set area [list [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
    [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
save_image -width $::env(IMAGE_WIDTH) -area $area -display_option {Rows/* false} \
    -display_option {Layers/Metal1 false} $::env(LAYOUT_IMAGE)
