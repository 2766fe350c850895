# LAYER RANGE FOR DETAILED ROUTING
# The detailed router takes its layers from the database. Top-16's global route left M2 to M8
# there, and the router laid 1,139 um of signal wire on M8, which is kept for power, although no
# guide lay above M7. So the flow's own range is set again, and a guide above it stops the stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set mcr_block [ord::get_db_block]
set mcr_max [[[$mcr_block getDataBase] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
if {[$mcr_block getMaxRoutingLayer] != [$mcr_max getRoutingLevel]} {
  error "drt_pre: the database's top routing layer is still level [$mcr_block getMaxRoutingLayer]"
}
foreach net [$mcr_block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > [$mcr_max getRoutingLevel]} {
      error "drt_pre: net [$net getName] has a guide on [[$guide getLayer] getName]"
    }
  }
}
puts "drt_pre: routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), no guide above"
