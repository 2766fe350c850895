source $::env(MCR_DIR)/geometry.tcl
set geometry [floorplan_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NORTH REGISTERS
# Steering, the completion merge, the register block and the ring node serve the north ports, but
# their wires to the lower row's south edges pulled their registers into the south band, and the
# paths from the north ports missed by 136 ps after placement (run top-8). Before global placement
# their registers are packed into the north band's rows and held there while the rest is placed
# around them, and place_post.tcl frees them again. Each takes the mean x of the placed pins near
# it. A fence cannot do this: the placer gave a fence region a density of 0 with the slices
# counted against it (GPL-0302, then GPL-0304).
set north_y1 [expr {[dict get $geometry height] - [dict get $geometry north_band]}]
set north_y2 [expr {[dict get $geometry height] - [dict get $geometry core_margin]}]
set north_modules {u_steering. u_completion_merge. u_registers. u_ring_node.}

# Mean x of the nearest placed pins (ports and slice pins), at most three cells from a
# register, since no other cell has a place yet. Only the nearest count: a register on a port's
# or a slice pin's own net takes that pin's x, so that the ingress registers follow the store
# data pins and each slice's registers stand above its column, instead of crowding where the
# mean of all eight slices lies (run top-12).
proc placed_x {inst} {
  set sum 0
  set count 0
  set port_sum 0
  set port_count 0
  set seen [dict create $inst 1]
  set front [list $inst]
  for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} {
          continue
        }
        # Scan pins and wide nets such as scan_en and the resets say nothing about a register's
        # place: with them, every register took scan_en's x at the west edge (runs top-13 and top-14).
        if {[[$iterm getMTerm] getName] in {SE SI} || [$net getITermCount] > 32} {
          continue
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr port_sum [expr {([$box xMin] + [$box xMax]) / 2}]
          incr port_count
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[dict exists $seen $other_inst]} {
            continue
          }
          dict set seen $other_inst 1
          if {[[$other_inst getMaster] isBlock]} {
            set box [$other getBBox]
            incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
            incr count
          } elseif {![[$other_inst getMaster] isSequential]} {
            lappend next $other_inst
          }
        }
      }
    }
    incr sum $port_sum
    incr count $port_count
    if {$count > 0} {
      return [expr {$sum / $count}]
    }
    set front $next
  }
  if {$count == 0} {
    return -1
  }
  return [expr {$sum / $count}]
}

set die_width [[$block getDieArea] xMax]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set first_row [expr {int(ceil((($north_y1 + 2.5) * $dbu - [$core yMin]) / double($row_height)))}]
set rows [expr {int(($north_y2 - $north_y1 - 3.5) / 0.27)}]
set anchors {}
set by_row [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set north 0
  foreach prefix $north_modules {
    if {[string first $prefix $name] == 0} {
      set north 1
      break
    }
  }
  if {!$north} {
    continue
  }
  set x [placed_x $inst]
  if {$x < 0} {
    set x [expr {$die_width / 2}]
  }
  dict lappend by_row [expr {[llength $anchors] % $rows}] [list $x $inst]
  lappend anchors $inst
}

# Each row is packed from west to east in the order of the wanted x, without overlaps
foreach row [dict keys $by_row] {
  set y [expr {[$core yMin] + ($first_row + $row) * $row_height}]
  set next_free [$core xMin]
  foreach entry [lsort -integer -index 0 [dict get $by_row $row]] {
    lassign $entry x inst
    set x [expr {max($x, $next_free)}]
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set x [expr {min($x, [$core xMax] - [[$inst getMaster] getWidth])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set next_free [expr {$x + [[$inst getMaster] getWidth]}]
  }
}
if {[llength $anchors] < 1000} {
  error "place_pre: only [llength $anchors] north registers found"
}
puts "place_pre: [llength $anchors] north registers packed into the north band"

set ::north_anchors $anchors
