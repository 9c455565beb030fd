source flow/load.tcl

# DESIGN
read_db $::env(RESULTS_DIR)/5_hold.odb
source flow/design.tcl
set block [ord::get_db_block]

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
foreach adjustment $::env(ROUTING_LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layer share
    set_global_routing_layer_adjustment $layer $share
}

# TRUNKS ALONE
# The nets of the trunk rule are routed on a die without signal wires. The route stage gives these
# routes back to the trunk nets that the signals push far out of their way.
set trunk_names [lmap net [$block getNets] {
    expr {[$net getNonDefaultRule] ne "NULL" ? [$net getName] : [continue]}
}]
set_nets_to_route $trunk_names
global_route -allow_congestion
write_global_route_segments $::env(RESULTS_DIR)/5_clock_routes.segs
puts "clock trunk nets routed alone: [llength $trunk_names]"
