# LAYER RANGE
# With M7 at the top of its range, the global router gave M7 no capacity over the slices, whose
# abstracts obstruct M1 to M6, and laid the wires across the slices on the blocked M2 to M5
# instead (140,973 gcell overflows on run top-8's placement, M7 at 1.2% of its tracks). With M8 in
# the range, M7 keeps its tracks over the slices. M8 gets no capacity, so no guide lies there.
# The database keeps this range, and drt_pre.tcl sets the flow's own again for detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0
# Over the slices M7 carries only straight north-south wires, with no pins or vias along them, so
# it keeps 90% of its tracks there and elsewhere. The router already gives M7 only about a third
# of its tracks over the slices, and the drops into the lower row filled them (run top-16: 5,063
# gcell overflows in the probe at 0.25, 4,981 at 0.10).
set_global_routing_layer_adjustment M7 0.10

# The tree's root nets carry a non-default rule (double spacing). With the top still congested,
# the router drops that rule one net at a time and starts its extra iterations again each time
# (GRT-0273, run top-16), so the rule is taken off here and the root nets route at the default
# spacing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# With -allow_congestion in GLOBAL_ROUTE_ARGS, every later global_route of the stage (the
# incremental routes after repair and power recovery) parses its flags again and clears it, and
# an incremental route that ends congested then rips up and reroutes for up to 31 rounds and stops
# the stage (GRT-0232; run top-16 sat in it). So each call of the stage keeps the flag.
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && "-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)
    && [info commands ::mcr_global_route] eq ""} {
  rename ::global_route ::mcr_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::mcr_global_route {*}$args]
  }
}
