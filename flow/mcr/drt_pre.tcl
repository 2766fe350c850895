# LAYER RANGE FOR DETAILED ROUTING
# grt_pre.tcl gives the global router M2 to M8 (see there), and the database keeps that range.
# The detailed router takes its layers from the database, and with M8 in the range it laid
# 1,139 um of signal wire there in top-16's first iteration, although no guide lies on M8
# (the guides of top-16's global route: 1,681 boxes on M7 and none above). M8 is kept for power,
# so the range goes back to the flow's own before detailed routing.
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
