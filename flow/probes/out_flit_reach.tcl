# SLICE OUTPUT REACH PROBE
# For the database OUT_FLIT_DB, count the slices' out_flit output pins, those with a load more
# than 100 um away (Manhattan distance between the cells' lower left corners), and of those the
# ones with a buffer among their loads. Used on top-38 and top-38b (runs/top-38.rst). A probe,
# not a check.
if {![info exists ::env(OUT_FLIT_DB)]} {
  error "out_flit_reach: OUT_FLIT_DB is not set"
}
read_db $::env(OUT_FLIT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long 0; set buffered 0; set total 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || ![string match out_flit* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr total
    set pb [$iterm getBBox]
    set far 0; set buf 0
    foreach t [$net getITerms] {
      if {$t eq $iterm} continue
      set b [[$t getInst] getBBox]
      set d [expr {(abs([$b xMin]-[$pb xMin]) + abs([$b yMin]-[$pb yMin]))/double($dbu)}]
      if {$d > $far} {set far $d}
      if {[regexp {^BUF} [[[$t getInst] getMaster] getName]]} {set buf 1}
    }
    if {$far > 100} {incr long; if {$buf} {incr buffered}}
  }
}
puts "out_flit pins $total, farthest load over 100 um $long, of which a buffer among the loads $buffered"
