# A stand-in top for the floorplan check: the keep-out settings database (STAND_IN_BASE) with its
# power grid, pins and taps, eight empty slices in two rows of four, and the faults that
# STAND_IN_FAULTS lists.
read_db $::env(STAND_IN_BASE)
set faults $::env(STAND_IN_FAULTS)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set sensor_y [expr {round(12.5 * $dbu)}]

# TRIM
# Only the grid and taps of the south band within 50 um of the keep-out are kept, because the supply
# check takes minutes on the whole grid.
set near_x1 [expr {$middle - round(62.5 * $dbu)}]
set near_x2 [expr {$middle + round(62.5 * $dbu)}]
set near_y2 [expr {round(75.0 * $dbu)}]
proc far {box} {
  return [expr {[$box xMax] <= $::near_x1 || [$box xMin] >= $::near_x2 || [$box yMin] >= $::near_y2}]
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[far $box]} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[far [$inst getBBox]]} {
    odb::dbInst_destroy $inst
  }
}

# SLICES
# Column channels of 11.95 um and a row channel of exactly 12 um, the widest allowed
set master [$db findMaster mcr_slice]
set column_channels {11.95 11.95 11.95}
if {"channel" in $faults} {
  set column_channels {11.95 11.95 12.05}
}
set x [expr {round(31.08 * $dbu)}]
set xs {}
for {set column 0} {$column < 4} {incr column} {
  lappend xs $x
  if {$column < 3} {
    set x [expr {$x + [$master getWidth] + round([lindex $column_channels $column] * $dbu)}]
  }
}
set ys [list [expr {round(75.0 * $dbu)}] [expr {round(75.0 * $dbu) + [$master getHeight] + round(12.0 * $dbu)}]]
for {set slice 0} {$slice < 8} {incr slice} {
  set inst [odb::dbInst_create $block $master "slice_$slice"]
  $inst setLocation [lindex $xs [expr {$slice % 4}]] [lindex $ys [expr {$slice / 4}]]
  $inst setPlacementStatus FIRM
}

# FAULTS
foreach fault $faults {
  switch $fault {
    channel {}
    strap {
      # A VDD strap on M9 across the keep-out, as if the grid ignored its obstructions
      set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
      odb::dbSBox_create $swire [$tech findLayer M9] [expr {$middle - 800}] 0 [expr {$middle + 800}] \
        [expr {2 * $sensor_y}] STRIPE
    }
    via {
      # A VSS via from M8 to M9 in the middle of the keep-out
      set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
      odb::dbSBox_create $swire [$tech findVia VIA89] $middle $sensor_y STRIPE
    }
    cell {
      set inst [odb::dbInst_create $block [$db findMaster DECAPx4_ASAP7_75t_L] keepout_decap]
      $inst setLocation $middle $sensor_y
      $inst setPlacementStatus PLACED
    }
    wire {
      # A routed M4 wire of VSS across the keep-out
      set wire [odb::dbWire_create [$block findNet VSS]]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      $encoder newPath [$tech findLayer M4] ROUTED
      $encoder addPoint [expr {$middle - round(20.0 * $dbu)}] $sensor_y
      $encoder addPoint [expr {$middle + round(20.0 * $dbu)}] $sensor_y
      $encoder end
    }
    default {
      error "stand_in: no fault $fault"
    }
  }
}
write_db $::env(STAND_IN_DB)
