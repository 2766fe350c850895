# SLICE OUTLINES
# Writes the die and each hardened block's box in um, for flow/common/congestion_map.py.
read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $::env(OUTLINE_OUT) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel "SLICE [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
}
set die [$block getDieArea]
puts $channel "DIE [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
close $channel
