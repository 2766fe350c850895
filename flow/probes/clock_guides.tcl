# CLOCK GUIDES PROBE
# For the database CLOCK_GUIDES_DB, the global router's guide length of every clock net in all and
# on M2 and M3, and the clock nets with over 20 um there. Used on top-38b (runs/top-38.rst). A
# probe, not a check.
if {![info exists ::env(CLOCK_GUIDES_DB)]} {
  error "clock_guides: CLOCK_GUIDES_DB is not set"
}
read_db $::env(CLOCK_GUIDES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tot 0; set low 0; set nets 0; set over20 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr nets
  set l 0
  foreach g [$net getGuides] {
    set b [$g getBox]
    set len [expr {abs(([$b xMax]-[$b xMin]) - ([$b yMax]-[$b yMin]))/double($dbu)}]
    set tot [expr {$tot + $len}]
    if {[[$g getLayer] getName] in {M2 M3}} {set low [expr {$low + $len}]; set l [expr {$l + $len}]}
  }
  if {$l > 20} {incr over20}
}
puts [format "clock nets %d, guides %.1f mm, on M2 and M3 %.1f mm, nets with over 20 um there %d" $nets [expr {$tot/1000}] [expr {$low/1000}] $over20]
