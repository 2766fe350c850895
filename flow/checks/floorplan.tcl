set passed 0
set failed 0

proc pass {item detail} {
  incr ::passed
  puts "PASS $item: $detail"
}

proc fail {item detail} {
  incr ::failed
  puts "FAIL $item: $detail"
}

proc finish {} {
  puts "floorplan check: $::passed passed, $::failed failed"
  if {$::failed || !$::passed} {
    exit 1
  }
  exit 0
}

# The flow's settings come from ORFS's run target, and CHECK_DB names the database.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail inputs "flow setting $name is not set (run through ORFS's run target)"
    finish
  }
  return $::env($name)
}

# TARGETS BY LEVEL
# Pin rules are {port patterns} edge [side of the keep-out]. A port that no rule names fails.
set targets {
  mcr {
    top_layer M7 bottom_layer M2 supply_layer M9
    pins {
      {{core_clk core_rst_n core_st_* core_cpl_*} north}
      {{rtr_w_* rtr_n_*} south west_of_keepout}
      {{rtr_s_* rtr_e_*} south east_of_keepout}
      {{ack_*} south any}
      {{ring_in_* ring_clk ring_rst_n scan_en scan_in*} west}
      {{ring_out_* scan_out*} east}
    }
    chains 21
  }
  mcr_slice {
    top_layer M6 bottom_layer M2 supply_layer M6
    pins {
      {{in_* cfg_*} north}
      {{out_* ack_*} south}
      {{*} any}
    }
    chains 2
    utilization 53.0
    utilization_tolerance 3.0
  }
}

# INPUTS
if {[catch {
  set level [setting DESIGN_NAME]
  set db_path [setting CHECK_DB]
  set max_layer [setting MAX_ROUTING_LAYER]
  set min_layer [setting MIN_ROUTING_LAYER]
  if {![dict exists $targets $level]} {
    fail inputs "no targets for level $level"
    finish
  }
  set target [dict get $targets $level]
  if {![file readable $db_path]} {
    fail inputs "cannot read $db_path"
    finish
  }
  read_db $db_path
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    fail inputs "$db_path holds no block named $level"
    finish
  }
  pass inputs "$db_path, level $level"
} message]} {
  fail inputs "could not read the inputs: $message"
  finish
}

# Every check below runs inside one catch, so that a fault of the script fails the check too.
if {[catch {
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc routing_level {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name"
  }
  return [$layer getRoutingLevel]
}

source [file join [file dirname [info script]] keepout.tcl]

# PLACEMENT
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  fail placement "[llength $unplaced] instances are not placed, first [lindex $unplaced 0]"
} else {
  pass placement "[llength [$block getInsts]] instances placed"
}

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
if {$max_layer ne $top_layer || $min_layer ne [dict get $target bottom_layer]} {
  fail routing_layers "the flow routes $min_layer to $max_layer, the target is [dict get $target bottom_layer] to $top_layer"
} else {
  pass routing_layers "the flow routes $min_layer to $max_layer"
}
set top_level [routing_level $top_layer]
set supply_level [routing_level [dict get $target supply_layer]]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
          lappend high_wires "[$net getName] on [$layer getName]"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lassign $shape layer x1 y1 x2 y2 is_via
      if {$layer ne "NULL" && !$is_via && [$layer getRoutingLevel] > $top_level} {
        lappend high_wires "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
set high_macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend high_macro_pins "[$master getName]/[$mterm getName] on [$layer getName]"
        }
      }
    }
  }
}
set high [concat $high_pins $high_wires [lsort -unique $high_macro_pins]]
if {[llength $high]} {
  fail signal_layers "[llength $high] shapes above the top layer, first [lindex $high 0]"
} else {
  pass signal_layers "no signal pin or wire above $top_layer, no supply wire above [dict get $target supply_layer]"
}

# SUPPLY GRID
# Every supply net is one piece that reaches every cell's and macro's supply pins.
set floating {}
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    lappend floating "$net_name does not exist"
  } elseif {[catch {check_power_grid -net $net_name} grid_message]} {
    lappend floating "$net_name: $grid_message"
  }
}
if {[llength $floating]} {
  fail supply_grid [join $floating "; "]
} else {
  pass supply_grid "VDD and VSS connect every supply pin"
}

# KEEP-OUT
lassign [keepout_square $block] keepout_x1 keepout_y1 keepout_x2 keepout_y2
if {$level eq "mcr"} {
  check_keepout $block
}

# PIN SIDES
proc edge_of {box} {
  set edges {}
  if {[$box yMax] == [$::die yMax]} { lappend edges north }
  if {[$box yMin] == [$::die yMin]} { lappend edges south }
  if {[$box xMin] == [$::die xMin]} { lappend edges west }
  if {[$box xMax] == [$::die xMax]} { lappend edges east }
  return $edges
}

set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach candidate [dict get $target pins] {
    foreach pattern [lindex $candidate 0] {
      if {[string match $pattern $name]} {
        set rule $candidate
        break
      }
    }
    if {$rule ne ""} {
      break
    }
  }
  if {$rule eq ""} {
    lappend wrong "$name has no rule"
    continue
  }
  lassign $rule patterns edge side
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong "$name has no pin"
    continue
  }
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      lappend wrong "$name is not placed"
      continue
    }
    set box [$bpin getBBox]
    set edges [edge_of $box]
    if {![llength $edges]} {
      lappend wrong "$name lies on no edge"
    } elseif {$edge ne "any" && $edge ni $edges} {
      lappend wrong "$name is on the [join $edges /] edge, not $edge"
    } elseif {$side eq "west_of_keepout" && [$box xMax] > $keepout_x1} {
      lappend wrong "$name is not west of the keep-out"
    } elseif {$side eq "east_of_keepout" && [$box xMin] < $keepout_x2} {
      lappend wrong "$name is not east of the keep-out"
    }
    incr checked
  }
}
if {[llength $wrong]} {
  fail pin_sides "[llength $wrong] ports off their side, first [lindex $wrong 0]"
} else {
  pass pin_sides "$checked pins on their edges"
}

# MACRO ORIENTATION
# Flips are allowed (R0, MX, MY, R180), rotations never.
set flips {R0 MX MY R180}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rotated {}
foreach inst $macros {
  if {[$inst getOrient] ni $flips} {
    lappend rotated "[$inst getName] [$inst getOrient]"
  }
}
if {[llength $rotated]} {
  fail macro_rotation "[llength $rotated] macros rotated, first [lindex $rotated 0]"
} else {
  pass macro_rotation "[llength $macros] macros, none rotated"
}

if {$level eq "mcr"} {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "mcr_slice"} {
      lappend slices $inst
    }
  }
  set orients [lsort -unique [lmap inst $slices { $inst getOrient }]]
  if {[llength $slices] != 8 || [llength $orients] != 1} {
    fail slice_orientation "[llength $slices] slices in orientations $orients, expected 8 in one"
  } else {
    pass slice_orientation "8 slices, all $orients"
  }

  # Two rows of four, channels of at most 12 um, slice k where the floorplan puts it.
  set xs [lsort -integer -unique [lmap inst $slices { lindex [$inst getOrigin] 0 }]]
  set ys [lsort -integer -unique [lmap inst $slices { lindex [$inst getOrigin] 1 }]]
  set width [[[lindex $slices 0] getBBox] getDX]
  set height [[[lindex $slices 0] getBBox] getDY]
  set channels {}
  for {set i 1} {$i < [llength $xs]} {incr i} {
    lappend channels [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]] - $width}]
  }
  if {[llength $ys] == 2} {
    lappend channels [expr {[lindex $ys 1] - [lindex $ys 0] - $height}]
  }
  set widest [tcl::mathfunc::max {*}$channels 0]
  set widths [join [lmap channel $channels { format %.3f [um $channel] }] {, }]
  if {[llength $xs] != 4 || [llength $ys] != 2 || $widest > round(12.0 * $dbu) || [tcl::mathfunc::min {*}$channels] < 0} {
    fail slice_rows "columns [llength $xs], rows [llength $ys], channels $widths um, at most 12 um allowed"
  } else {
    pass slice_rows "two rows of four, channels $widths um"
  }

  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 1.5) > 0.005} {
    fail die_aspect [format "die %.3f x %.3f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
  } else {
    pass die_aspect [format "die %.3f x %.3f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
  }
}

if {$level eq "mcr_slice"} {
  # The two 256x128 macros stand at the west and east edges of the core, pins facing the logic.
  set payload {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend payload $inst
    }
  }
  set misplaced {}
  if {[llength $payload] != 2} {
    lappend misplaced "found [llength $payload] fakeram_256x128"
  }
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach inst $payload {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set pin_x 0
    set pin_count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$mterm getBBox]
      incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr pin_count
    }
    set pins_west [expr {$pin_x / double($pin_count) < [$master getWidth] / 2.0}]
    if {[$inst getOrient] in {MY R180}} {
      set pins_west [expr {!$pins_west}]
    }
    set west_half [expr {([$box xMin] + [$box xMax]) / 2 < $core_middle}]
    set gap [expr {$west_half ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    if {$gap > round(10.0 * $dbu)} {
      lappend misplaced "[$inst getName] stands [um $gap] um from its edge"
    }
    if {$pins_west == $west_half} {
      lappend misplaced "[$inst getName] has its pins toward the edge ([$inst getOrient])"
    }
  }
  if {[llength $misplaced]} {
    fail payload_macros [join $misplaced "; "]
  } else {
    pass payload_macros "both 256x128 macros at the core edges, pins facing inward"
  }

  # Utilization counts cells, taps and macros over the core, as sign-off does. The placed
  # database already holds placement's buffers, about 1 to 2 points at the slice's size.
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  }
  set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
  set wanted [dict get $target utilization]
  set tolerance [dict get $target utilization_tolerance]
  if {abs($utilization - $wanted) > $tolerance} {
    fail utilization [format "%.1f%%, target %.0f%% within %.0f points" $utilization $wanted $tolerance]
  } else {
    pass utilization [format "%.1f%%, target %.0f%% within %.0f points" $utilization $wanted $tolerance]
  }
}

# SCAN CHAINS
# Chains are traced from each scan_in port through buffers and inverters, flop by flop from QN or
# Q to the next SI, and through a slice from its scan_in pin to the scan_out pin of that index.
proc is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock] \
    && ![string match ICG* [$master getName]] && ![string match TIE* [$master getName]]}]
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# The inputs that a net reaches through buffers: {iterm or bterm} pairs of kind and object.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_of [$output getNet]]
        }
      }
    } else {
      lappend found [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list bterm $bterm]
    }
  }
  return $found
}

# The port or output pin that drives a net, through buffers: {kind object}, or nothing.
proc source_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list bterm $bterm]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return [list iterm $driver]
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# A lock-up latch opens while its clock is low (DLL cells on ASAP7) and sits on a scan hop alone.
# Its D comes through buffers from a scan flop, a slice's scan_out pin or a scan_in port, and its Q
# reaches exactly one input, the SI of a scan flop. Returns why a latch is not one, or nothing.
proc lockup_fault {inst} {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    return "not open while its clock is low"
  }
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$data eq "NULL" || $output eq "NULL"} {
    return "D or Q not connected"
  }
  set from ""
  lassign [source_of $data] kind object
  if {$kind eq "bterm" && [string match scan_in* [$object getName]]} {
    set from [$object getName]
  } elseif {$kind eq "iterm"} {
    set master [[$object getInst] getMaster]
    set pin [[$object getMTerm] getName]
    if {([is_scan_flop $master] && $pin in {Q QN}) || ([$master isBlock] && [string match scan_out* $pin])} {
      set from [$object getInst]
    }
  }
  if {$from eq ""} {
    return "D not driven by a scan flop, slice or scan_in port"
  }
  set loads [loads_of $output]
  if {[llength $loads] != 1} {
    return "Q reaches [llength $loads] inputs"
  }
  lassign [lindex $loads 0] kind object
  if {$kind ne "iterm" || [[$object getMTerm] getName] ne "SI" || ![is_scan_flop [[$object getInst] getMaster]]} {
    return "Q reaches no scan flop's SI"
  }
  return ""
}

# The port or clock gate output at the root of a clock or enable net, through buffers.
proc root_of {net} {
  if {[info exists ::root_cache([$net getId])]} {
    return $::root_cache([$net getId])
  }
  set root "undriven"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set upstream ""
    if {[is_buffer $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set upstream [$input getNet]
        }
      }
    } elseif {[string match ICG* [$master getName]]} {
      set upstream [[$inst findITerm CLK] getNet]
    }
    if {$upstream eq "" || $upstream eq "NULL"} {
      set root "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      set root [root_of $upstream]
    }
  }
  set ::root_cache([$net getId]) $root
  return $root
}

proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "unclocked"
  }
  return [root_of [$iterm getNet]]
}

proc slice_number {inst} {
  set number 0
  for {set bit 0} {$bit < 3} {incr bit} {
    set iterm [$inst findITerm "slice_id\[$bit\]"]
    set value ""
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set cell [[[$driver getInst] getMaster] getName]
          if {[string match TIEHI* $cell]} { set value 1 }
          if {[string match TIELO* $cell]} { set value 0 }
        }
      }
    }
    if {$value eq ""} {
      return -1
    }
    incr number [expr {$value << $bit}]
  }
  return $number
}

set scan_flops {}
set other_flops {}
set enable_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    lappend scan_flops $inst
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend other_flops $inst
  }
  set se [$inst findITerm SE]
  if {$se ne "NULL"} {
    lappend enable_pins $se
  }
}

# Every flop is a scan flop but the reset synchronizers, which keep their asynchronous clear. The
# only latches (DHL and DLL cells) are the lock-up latches that the tree stage puts on scan hops.
set unscanned {}
set latches {}
set lockup_latches {}
set left_out 0
foreach inst $other_flops {
  set master [$inst getMaster]
  if {[regexp {^D[HL]L} [$master getName]]} {
    set fault [lockup_fault $inst]
    if {$fault eq ""} {
      dict set lockup_latches [$inst getName] $inst
    } else {
      lappend latches "[$inst getName] ($fault)"
    }
  } elseif {[$master findMTerm RESETN] eq "NULL" && [$master findMTerm SETN] eq "NULL"} {
    lappend unscanned [$inst getName]
  } else {
    incr left_out
  }
}
set faults {}
if {[llength $unscanned]} {
  lappend faults "[llength $unscanned] flops without scan, first [lindex $unscanned 0]"
}
if {[llength $latches]} {
  lappend faults "[llength $latches] latches off the scan hops, first [lindex $latches 0]"
}
if {[llength $faults]} {
  fail scan_flops [join $faults "; "]
} else {
  pass scan_flops "[llength $scan_flops] scan flops, [dict size $lockup_latches] lock-up latches, $left_out flops with an asynchronous clear left out"
}

set loose {}
foreach se $enable_pins {
  set net [$se getNet]
  if {$net eq "NULL" || [root_of $net] ne "scan_en"} {
    lappend loose "[[$se getInst] getName]/SE"
  }
}
foreach inst $scan_flops {
  set si [$inst findITerm SI]
  if {[$si getNet] eq "NULL"} {
    lappend loose "[$inst getName]/SI"
  }
}
if {[llength $loose]} {
  fail scan_enable "[llength $loose] SE or SI pins not on the scan network, first [lindex $loose 0]"
} else {
  pass scan_enable "[llength $enable_pins] SE pins reach scan_en, every SI is connected"
}

set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set chain_ports $index $bterm
  }
}
set expected_chains [dict get $target chains]
if {[dict size $chain_ports] != $expected_chains} {
  fail scan_chain_count "[dict size $chain_ports] scan_in ports, expected $expected_chains"
} else {
  pass scan_chain_count "$expected_chains scan_in ports"
}

set on_chain {}
set broken {}
set summary {}
set latched 0
foreach index [lsort -integer [dict keys $chain_ports]] {
  set net [[dict get $chain_ports $index] getNet]
  set length 0
  set domains {}
  set slices_passed {}
  set end ""
  set steps 0
  while {$net ne "NULL" && $end eq "" && $steps < 100000} {
    incr steps
    set next {}
    foreach load [loads_of $net] {
      lassign $load kind object
      if {$kind eq "bterm"} {
        if {[string match {scan_out*} [$object getName]]} {
          lappend next $load
        }
      } elseif {[[$object getMTerm] getName] eq "SI"} {
        lappend next $load
      } elseif {[[[$object getInst] getMaster] isBlock] && [string match {scan_in*} [[$object getMTerm] getName]]} {
        lappend next $load
      } elseif {[dict exists $lockup_latches [[$object getInst] getName]] && [[$object getMTerm] getName] eq "D"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      set end "splits into [llength $next] scan inputs after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "bterm"} {
      set end [$object getName]
      break
    }
    set inst [$object getInst]
    if {[[$inst getMaster] isBlock]} {
      if {![regexp {^scan_in\[(\d+)\]$} [[$object getMTerm] getName] -> pin_index]} {
        set end "reaches [$inst getName]/[[$object getMTerm] getName]"
        break
      }
      lappend slices_passed [list [$inst getName] [slice_number $inst] $pin_index]
      set out [$inst findITerm "scan_out\[$pin_index\]"]
      set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
      continue
    }
    if {[dict exists $on_chain [$inst getName]]} {
      set end "meets [$inst getName] twice"
      break
    }
    dict set on_chain [$inst getName] $index
    if {[dict exists $lockup_latches [$inst getName]]} {
      incr latched
    } else {
      incr length
    }
    lappend domains [clock_of $inst]
    set net "NULL"
    foreach output {QN Q} {
      set iterm [$inst findITerm $output]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  set domains [lsort -unique $domains]
  if {$end ne "scan_out\[$index\]"} {
    lappend broken "chain $index ends at '$end'"
  } elseif {[llength $domains] > 1} {
    lappend broken "chain $index mixes clocks [join $domains {, }]"
  } elseif {$level eq "mcr" && $index < 16} {
    set wanted [list [expr {$index / 2}] [expr {$index % 2}]]
    if {[llength $slices_passed] != 1 || [lrange [lindex $slices_passed 0] 1 2] ne $wanted || $length} {
      lappend broken "chain $index passes $slices_passed and $length top flops, expected slice [lindex $wanted 0] pin [lindex $wanted 1] alone"
    }
  } elseif {$level eq "mcr" && $index >= 16} {
    set wanted [expr {$index == 20 ? "ring_clk" : "core_clk"}]
    if {[llength $slices_passed] || $domains ne $wanted || !$length} {
      lappend broken "chain $index has $length flops clocked by $domains, expected $wanted"
    }
  } elseif {!$length} {
    lappend broken "chain $index holds no flop"
  }
  lappend summary "$index:$length"
}
set orphans {}
foreach inst [concat $scan_flops [dict values $lockup_latches]] {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend orphans [$inst getName]
  }
}
if {[llength $orphans]} {
  lappend broken "[llength $orphans] scan flops and latches on no chain, first [lindex $orphans 0]"
}
if {[llength $broken]} {
  fail scan_chains [join $broken "; "]
} else {
  pass scan_chains "flops per chain [join $summary { }], one clock each, through $latched lock-up latches"
}

} message]} {
  fail check "could not finish: $message"
}

finish
