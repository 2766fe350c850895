# Every routed shape of a wire: {layer x1 y1 x2 y2 is_via}.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set layer [$shape getTechLayer]
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape isVia]]
    }
  }
  return $shapes
}

# The sensor square is 25 um on a side, centred on the south edge of the die: {x1 y1 x2 y2} in DBU.
proc keepout_square {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x1 [expr {([$die xMin] + [$die xMax]) / 2 - round(12.5 * $dbu)}]
  set y1 [$die yMin]
  return [list $x1 $y1 [expr {$x1 + round(25.0 * $dbu)}] [expr {$y1 + round(25.0 * $dbu)}]]
}

# A shape that only touches the square's edge is clear of it.
proc in_keepout {keepout x1 y1 x2 y2} {
  lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
  return [expr {$x1 < $keepout_x2 && $x2 > $keepout_x1 && $y1 < $keepout_y2 && $y2 > $keepout_y1}]
}

proc covers {box keepout} {
  lassign $keepout x1 y1 x2 y2
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

# The caller defines pass and fail.
proc check_keepout {block} {
  set tech [[ord::get_db] getTech]
  set keepout [keepout_square $block]

  # BLOCKAGE AND OBSTRUCTIONS
  set covered 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout]} {
      set covered 1
    }
  }
  if {$covered} {
    pass keepout_blockage "a hard placement blockage covers the keep-out"
  } else {
    fail keepout_blockage "no hard placement blockage covers the keep-out"
  }

  set open_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [covers $box $keepout]} {
        set layer_covered 1
      }
    }
    if {!$layer_covered} {
      lappend open_layers [$layer getName]
    }
  }
  if {[llength $open_layers]} {
    fail keepout_obstruction "no routing obstruction covers the keep-out on [join $open_layers {, }]"
  } else {
    pass keepout_obstruction "routing obstructions cover the keep-out on every routing layer"
  }

  # CLEARANCE
  # Every instance, port, wire, special wire, via and fill counts, power and ground included. A via
  # counts by its bounding box.
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_keepout $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend intruders "instance [$inst getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[in_keepout $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          lappend intruders "port [$bterm getName]"
        }
      }
    }
  }
  set special_count 0
  set wire_count 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr special_count
        if {[in_keepout $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          if {[$box isVia]} {
            lappend intruders "special via of [$net getName]"
          } else {
            lappend intruders "special wire of [$net getName] on [[$box getTechLayer] getName]"
          }
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wire_count
    foreach shape [wire_shapes $wire] {
      lassign $shape layer x1 y1 x2 y2
      if {[in_keepout $keepout $x1 $y1 $x2 $y2]} {
        lappend intruders "wire of [$net getName]"
        break
      }
    }
  }
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    if {[in_keepout $keepout [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
      lappend intruders "fill on [[$fill getTechLayer] getName]"
    }
  }
  if {[llength $intruders]} {
    fail keepout_clear "[llength $intruders] objects overlap the keep-out, first [join [lrange $intruders 0 4] {, }]"
  } else {
    pass keepout_clear "no instance, port, wire or via overlaps the keep-out, power included ([llength [$block getInsts]]\
      instances, $special_count special shapes, $wire_count routed nets)"
  }
}
