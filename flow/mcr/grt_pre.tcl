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

# SLEW MARGIN OF THE STAGE'S REPAIR
# The stage's repair_design (ORFS's repair_design_helper) reads SLEW_MARGIN, a percentage of the
# limit. Top-34's global-route repair left 3 slew violations at its estimate, and sign-off then
# found 217 pins over the 320 ps limit at SS after routing, up to 481.6 ps: most are long nets from
# a slice's output pins or from placement's repair buffers, whose routed wire is slower than the
# estimate (the long-net figure of the layer RC check). On top-34's routed database 2,043 pins
# exceed 240 ps. MCR_GRT_SLEW_MARGIN (flow/mcr/config.mk) sets the margin for this stage alone, so
# that the placement and the tree before it do not change.
if {[info exists ::env(MCR_GRT_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(MCR_GRT_SLEW_MARGIN)
}

# WIRE LENGTH LIMIT OF THE STAGE'S REPAIR
# With MCR_GRT_MAX_WIRE_LENGTH (um, flow/mcr/config.mk) the stage's repair_design also buffers
# every signal net longer than that, whatever its estimated slew. The estimate misses the long
# nets that routing puts in crowded channels: top-34's net23856, 129 um upright on M3 in a column
# channel, is 17 fF of wire by the layer values (0.1345 fF/um) and was extracted at 34.7 fF, and
# its load's slew went from 144.7 ps estimated to 385 ps routed.
if {[info exists ::env(MCR_GRT_MAX_WIRE_LENGTH)] && $::env(MCR_GRT_MAX_WIRE_LENGTH) ne ""
    && [info commands ::mcr_repair_design] eq ""} {
  rename ::repair_design ::mcr_repair_design
  proc ::repair_design {args} {
    if {"-max_wire_length" ni $args} {
      lappend args -max_wire_length $::env(MCR_GRT_MAX_WIRE_LENGTH)
    }
    uplevel 1 [list ::mcr_repair_design {*}$args]
  }
}

# WIRE CAPACITANCE OF THE STAGE'S SLEW REPAIR
# The layer values fit the mean of every net's routed capacitance, but a long wire that routing
# lays in a bus or a crowded channel gets up to twice the capacitance of its estimate (top-34's
# net23856 above; on top-37, 184 pins over 320 ps at SS after routing on 81 nets, worst 458.5 ps,
# where the stage's repair had left none over 240 ps at its estimate). The routed wire of those
# nets lay on the layers of their guides (runs/top-37.rst), so the miss is capacitance, not layer.
# With MCR_GRT_REPAIR_CAP_SCALE (flow/mcr/config.mk) the stage's repair_design sees every routing
# layer's capacitance times that factor, which weighs long nets and leaves short ones, whose slew
# is their driver's and pins', almost as they were; the fitted values come back for timing repair
# and for every later figure. On top-38 this repair had checked 19,000 of some 59,000 drivers after
# 12 minutes, on course for an hour and a half, and was stopped; the tree stage does it now on the
# placement estimate (flow/mcr/cts_post.tcl), and the factor is unset here.
# With MCR_GRT_REPAIR_AFTER_TIMING at 1 the stage's repair_design runs once more after its timing
# repair, since hold repair puts small buffers in front of far loads and nothing looks at their
# slew afterwards (22 of top-37's 81 slew nets were driven by a BUFx2).
proc mcr_layer_caps {scale} {
  set channel [open $::env(LAYER_PARASITICS_FILE) r]
  set text [read $channel]
  close $channel
  set layers 0
  foreach line [split $text "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
      incr layers
    }
  }
  if {$layers < 6} {
    utl::error FLW 908 "grt_pre: $layers layers read from $::env(LAYER_PARASITICS_FILE)"
  }
}

if {[info exists ::env(MCR_GRT_REPAIR_CAP_SCALE)] && $::env(MCR_GRT_REPAIR_CAP_SCALE) ne ""
    && [info commands ::mcr_repair_design_fitted] eq ""} {
  rename ::repair_design ::mcr_repair_design_fitted
  proc ::repair_design {args} {
    set scale $::env(MCR_GRT_REPAIR_CAP_SCALE)
    mcr_layer_caps $scale
    estimate_parasitics -global_routing
    utl::info FLW 909 "grt_pre: repair_design with the layers' capacitance times $scale: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations before"
    catch {uplevel 1 [list ::mcr_repair_design_fitted {*}$args]} result options
    mcr_layer_caps 1.0
    estimate_parasitics -global_routing
    utl::info FLW 910 "grt_pre: fitted layer values again: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
    return -options $options $result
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
#
# HOLD MARGIN OF THE PATHS FROM THE SLICES
# Paths from a slice's outputs into the top's registers lost up to 26 ps of hold slack at FF from
# the global-route estimate to the routed extraction on top-34 (10 ps of margin at global route,
# -16.3 ps in sign-off on 306 crossbar queue entries fed by slices 2 and 3). On one of them, read
# at the tree stage and after routing, the slice's clock came 11.2 ps earlier, its output 5.3 ps
# earlier and the wire 2.7 ps faster, while the capturing register's clock came 2.0 ps later.
# While the stage repairs timing, the slices' own arcs (clock to output, about 170 ps at FF) take
# the early derate MCR_GRT_SLICE_EARLY_DERATE (flow/mcr/config.mk) in place of the constraints'
# one, so that only the paths that a slice launches repair hold with the extra margin; the
# constraints' derate comes back before the stage writes them. A first form, extra hold
# uncertainty on the clock pins of the 9,863 registers that a slice output reaches, also took
# their scan inputs, and the repair then ran for over 40 minutes with one scan input as its
# worst endpoint, and was stopped (top-35d's global route).
#
# HOLD MARGIN AT GLOBAL ROUTE
# MCR_GRT_HOLD_SLACK_MARGIN (flow/mcr/config.mk) replaces HOLD_SLACK_MARGIN while the stage
# repairs timing; the tree stage keeps HOLD_SLACK_MARGIN. Top-40 ended the stage at hold +5.1 ps
# with 10 ps of margin, and its routed extraction missed hold at FF on 274 endpoints by up to
# 22.2 ps, most of them scan hops in the crossbar queues.
#
# PASS LIMIT
# MCR_GRT_REPAIR_MAX_PASSES (flow/mcr/config.mk) is a guard on the number of passes that the
# stage's repair makes over its failing endpoints (OpenROAD's default is 10,000). It was added when
# top-35e's hold repair had shown the same worst endpoint for 1,180 iterations and was read as
# cycling; top-36's repair of the same tree showed that an iteration is one endpoint of a single
# pass (2,920 iterations for 2,922 endpoints, 25 minutes, ending at -2.94 ps by itself), so the
# guard did not act there.
proc mcr_sdc_early_cell_derate {} {
  set sdc $::env(RESULTS_DIR)/4_cts.sdc
  set channel [open $sdc r]
  set text [read $channel]
  close $channel
  if {![regexp {\nset_timing_derate -early (\S+)\n} $text -> value]} {
    utl::error FLW 892 "grt_pre: no early derate in $sdc"
  }
  return $value
}

if {[info commands ::repair_timing_helper] ne "" && [info commands ::mcr_repair_timing_helper] eq ""} {
  source $::env(TECH_TCL)
  rename ::repair_timing_helper ::mcr_repair_timing_helper
  proc ::repair_timing_helper {args} {
    unset_dont_use $::tech(hold_buffers)
    set slices {}
    if {[info exists ::env(MCR_GRT_SLICE_EARLY_DERATE)] && $::env(MCR_GRT_SLICE_EARLY_DERATE) ne ""} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
          lappend slices [get_cells [$inst getName]]
        }
      }
      if {[llength $slices] != 8} {
        utl::error FLW 893 "grt_pre: [llength $slices] slices, not 8"
      }
      set_timing_derate -early -cell_delay $::env(MCR_GRT_SLICE_EARLY_DERATE) $slices
      utl::info FLW 894 "grt_pre: early derate $::env(MCR_GRT_SLICE_EARLY_DERATE) on the slices' arcs while the stage repairs"
    }
    if {[info exists ::env(MCR_GRT_REPAIR_MAX_PASSES)] && $::env(MCR_GRT_REPAIR_MAX_PASSES) ne ""} {
      lappend args -max_passes $::env(MCR_GRT_REPAIR_MAX_PASSES)
    }
    set hold_margin_flow {}
    if {[info exists ::env(MCR_GRT_HOLD_SLACK_MARGIN)] && $::env(MCR_GRT_HOLD_SLACK_MARGIN) ne ""} {
      if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
        set hold_margin_flow $::env(HOLD_SLACK_MARGIN)
      }
      set ::env(HOLD_SLACK_MARGIN) $::env(MCR_GRT_HOLD_SLACK_MARGIN)
      utl::info FLW 911 "grt_pre: hold repaired to $::env(MCR_GRT_HOLD_SLACK_MARGIN) ps while the stage repairs"
    }
    catch {uplevel 1 [list ::mcr_repair_timing_helper {*}$args]} result options
    if {[info exists ::env(MCR_GRT_HOLD_SLACK_MARGIN)] && $::env(MCR_GRT_HOLD_SLACK_MARGIN) ne ""} {
      if {$hold_margin_flow ne ""} {
        set ::env(HOLD_SLACK_MARGIN) $hold_margin_flow
      } else {
        unset ::env(HOLD_SLACK_MARGIN)
      }
    }
    if {[dict get $options -code] != 0} {
      return -options $options $result
    }
    if {[llength $slices]} {
      set_timing_derate -early -cell_delay [mcr_sdc_early_cell_derate] $slices
    }
    # Slew of the buffers that timing repair put in (see WIRE CAPACITANCE above); the stage's
    # detailed placement and incremental route follow this helper.
    if {[info exists ::env(MCR_GRT_REPAIR_AFTER_TIMING)] && $::env(MCR_GRT_REPAIR_AFTER_TIMING) == 1} {
      estimate_parasitics -global_routing
      repair_design_helper
    }
  }
}
