# Global-route guides for the clock trunk's nets (clk_trunk_*) on an
# otherwise empty chip, in a session of its own (flow/route_global.tcl).
# TRUNK_DB names the database, TRUNK_GUIDES the guide file to write. Every
# other signal and clock net is taken out of this session's copy, so each
# trunk net gets its straight route: on r10's tree, clk_trunk_3_1 then
# ran straight up Metal2 at x 1,073 um, where the full chip's route sent
# it round the line buffer with 3.0 mm of wire.
read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set trunk 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[string match clk_trunk_* [$net getName]]} {
    incr trunk
    continue
  }
  odb::dbNet_destroy $net
}
if {$trunk == 0} {
  error "trunk_guides: no clk_trunk_* net"
}
puts "trunk_guides: $trunk trunk nets"
# As at global route (route_global.tcl)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0
global_route -allow_congestion -guide_file $::env(TRUNK_GUIDES)
