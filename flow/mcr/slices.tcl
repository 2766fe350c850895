source $::env(MCR_DIR)/geometry.tcl
set geometry [floorplan_geometry]
set block [ord::get_db_block]

# SLICE NUMBERS
# A slice is known by the constant on its slice_id pins, which is the number that its
# transaction IDs carry, so the floorplan follows the hardware and not the instance names.
proc tied_value {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "slices: [$inst getName]/$pin_name is not connected"
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match TIEHI* $cell]} {
      return 1
    }
    if {[string match TIELO* $cell]} {
      return 0
    }
    error "slices: [$inst getName]/$pin_name is driven by $cell, not by a tie cell"
  }
  error "slices: [$inst getName]/$pin_name has no driver"
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mcr_slice"} {
    continue
  }
  set number 0
  for {set bit 0} {$bit < 3} {incr bit} {
    incr number [expr {[tied_value $inst "slice_id\[$bit\]"] << $bit}]
  }
  if {[dict exists $slices $number]} {
    error "slices: [$inst getName] and [[dict get $slices $number] getName] both carry slice_id $number"
  }
  dict set slices $number $inst
}
if {[dict size $slices] != 8} {
  error "slices: found [dict size $slices] mcr_slice instances, expected 8"
}

# PLACEMENT
# Every slice keeps the LEF's own orientation: broadcast inputs on its north edge, copy outputs
# and acknowledgments on its south edge.
foreach number [lsort -integer [dict keys $slices]] {
  set inst [dict get $slices $number]
  set origin [lindex [dict get $geometry origins] $number]
  place_macro -macro_name [$inst getName] -location $origin -orientation R0
  $inst setPlacementStatus FIRM
  lassign [$inst getOrigin] x y
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "slice %d: %s at (%.3f, %.3f)" $number [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# CHANNEL WIDTHS
# The specification allows channels of 12 um at most, after place_macro has aligned the slices.
set boxes {}
foreach number [lsort -integer [dict keys $slices]] {
  lappend boxes [[dict get $slices $number] getBBox]
}
for {set number 0} {$number < 8} {incr number} {
  set box [lindex $boxes $number]
  if {$number % 4 != 3} {
    set gap [expr {([[lindex $boxes [expr {$number + 1}]] xMin] - [$box xMax]) / double($dbu)}]
    if {$gap > 12.0} {
      error [format "slices: channel east of slice %d is %.3f um wide" $number $gap]
    }
  }
  if {$number < 4} {
    set gap [expr {([[lindex $boxes [expr {$number + 4}]] yMin] - [$box yMax]) / double($dbu)}]
    if {$gap > 12.0} {
      error [format "slices: channel north of slice %d is %.3f um wide" $number $gap]
    }
  }
}
