# LAYER RANGE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
# Over the slices M7 carries only straight north-south wires, with no pins or vias along them, so
# it keeps 90% of its tracks there and elsewhere.
set_global_routing_layer_adjustment M7 0.10
# M4 and M6, the top's horizontal layers above M2, are blocked over the slices by the slices'
# obstructions, so their adjustment acts only in the bands and channels, where they carry long
# straight wires: the broadcast along the north band and the slices' edge nets along the row
# channel. At 0.25 the north band above the column channel between slices 5 and 6 ran out of
# horizontal tracks, and the router detoured nine broadcast nets down the channel into slice 6's
# edge gcells, where detailed routing left six M6 shorts (run top-33). MCR_GRT_LAYER_ADJUSTMENTS
# holds layer and adjustment pairs (flow/mcr/config.mk).
if {[info exists ::env(MCR_GRT_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(MCR_GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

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

# CLOCK TRUNK RULE
# The tree's root nets carry a non-default rule (double spacing). With MCR_CLOCK_NDR at 1 the rule
# stays, and the nets that feed the clock gates get it too, so that routing cannot move a gated
# branch against the free one (a gate-feeding net grew from 27.0 to 40.6 fF in routing on
# top-20). Otherwise it is taken off: with the top congested, the router dropped it one net at a
# time and started its extra iterations again each time (GRT-0273, run top-16).
set clock_rule NULL
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    set clock_rule [$net getNonDefaultRule]
    if {![info exists ::env(MCR_CLOCK_NDR)] || $::env(MCR_CLOCK_NDR) != 1} {
      $net setNonDefaultRule NULL
    }
  }
}
if {[info exists ::env(MCR_CLOCK_NDR)] && $::env(MCR_CLOCK_NDR) == 1} {
  if {$clock_rule eq "NULL"} {
    utl::error FLW 890 "grt_pre: no clock net carries a non-default rule"
  }
  set ruled 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]
          && [[$iterm getMTerm] getName] eq "CLK"} {
        $net setNonDefaultRule $clock_rule
        incr ruled
        break
      }
    }
  }
  utl::info FLW 891 "grt_pre: [$clock_rule getName] kept on the tree's root nets and given to $ruled gate-feeding nets"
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

# HOLD CELLS AT GLOBAL ROUTE
# The stage applies DONT_USE_CELLS again after this hook, which bars the HB delay cells that the
# tree stage freed for hold repair, so the stage's repair gets them back here. Without them, top-31's
# hold repair at global route took 65 minutes with buffers alone.
# The congestion probe sources this hook outside ORFS, where the helper does not exist.
if {[info commands ::repair_timing_helper] ne "" && [info commands ::mcr_repair_timing_helper] eq ""} {
  source $::env(TECH_TCL)
  rename ::repair_timing_helper ::mcr_repair_timing_helper
  proc ::repair_timing_helper {args} {
    unset_dont_use $::tech(hold_buffers)
    uplevel 1 [list ::mcr_repair_timing_helper {*}$args]
  }
}
