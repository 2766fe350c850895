# FAR OUTPUT PORTS
# Repair leaves the net into an output port alone, so a port whose driver the placer pulled far
# away keeps the whole wire: scan_out[0], on the east edge, was driven from 293 um away by a
# buffer at the south edge, at 730 ps against 320 ps (top-33). A buffer at the port's own pin
# turns that wire into an inner net, which repair then buffers.
source $::env(TECH_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::tech(port_buffer)]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $px) + abs($y - $py) < 50 * $dbu} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "port_far_buf_$buffered"]
    set inner [odb::dbNet_create $block "port_far_net_$buffered"]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    incr buffered
  }
}
utl::info FLW 892 "place_repair: $buffered output ports driven from more than 50 um get a buffer at the pin"
if {$buffered > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_design_helper
  detailed_placement
}

# SETUP REPAIR AFTER PLACEMENT
# Hold waits for the clock tree: before it, the slices' clock insertion shows as hold misses at
# their pins that the tree itself removes.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
