# LAYER RANGE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
# Over the slices M7 carries only straight north-south wires, with no pins or vias along them, so
# it keeps 90% of its tracks there and elsewhere.
set_global_routing_layer_adjustment M7 0.10

# SLICE CLASS DURING GLOBAL ROUTE
# For a CLASS BLOCK master the global router copies the obstruction of the layer below the top
# routing layer onto the top layer (GlobalRouter::extendObstructions), so the slice's M6
# obstruction took every M7 track over the slices, and the wires across them went to the blocked
# M3 and M5 (140,973 gcell overflows on top-8's placement). With M8 in the range instead, the
# router still halved M7 over the slices as a transition layer (adjustTransitionLayers). While
# global_route runs, the slice master is CLASS RING, whose obstructions block their own layers
# only. It is BLOCK again for every other command, the written database included.
if {[info commands ::mcr_global_route_block] eq ""} {
  rename ::global_route ::mcr_global_route_block
  proc ::global_route {args} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master getName] eq "mcr_slice" && $master ni $masters} {
        lappend masters $master
      }
    }
    foreach master $masters {
      $master setType RING
    }
    catch {uplevel 1 [list ::mcr_global_route_block {*}$args]} result options
    foreach master $masters {
      $master setType BLOCK
    }
    return -options $options $result
  }
}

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
