write_abstract_lef -bloat_occupied_layers $out/$design.lef

# SENSOR KEEP-OUT
# The bloated abstract puts one obstruction over the whole outline on every layer, which would
# keep the chip's process monitor and thermal sensor out of the keep-out that is left for them.
# Every obstruction that overlaps the keep-out is replaced by its pieces outside it, and every
# other line of the file is kept as written.
if {[info exists ::env(HANDOFF_GEOMETRY)] && $::env(HANDOFF_GEOMETRY) ne ""} {
  source $::env(HANDOFF_GEOMETRY)
  set geometry [floorplan_geometry]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  if {round([dict get $geometry width] * $dbu) != [$die dx] || round([dict get $geometry height] * $dbu) != [$die dy]} {
    error "handoff: $::env(HANDOFF_GEOMETRY) gives a die of [dict get $geometry width] x [dict get $geometry height] um,\
      the database's is [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"
  }
  lassign [dict get $geometry keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
  set x1 [expr {round($keepout_x1 * $dbu) - [$die xMin]}]
  set y1 [expr {round($keepout_y1 * $dbu) - [$die yMin]}]
  set x2 [expr {round($keepout_x2 * $dbu) - [$die xMin]}]
  set y2 [expr {round($keepout_y2 * $dbu) - [$die yMin]}]

  set file [open $out/$design.lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set inside 0
  set cut 0
  foreach line $lines {
    if {!$inside} {
      lappend kept $line
      if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END\s*$} $line]} {
      set inside 0
      lappend kept $line
      continue
    }
    if {[regexp {^\s*LAYER\s+\S+\s*;\s*$} $line]} {
      lappend kept $line
      continue
    }
    # Only plain rectangles are expected from write_abstract_lef
    if {![regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;\s*)$} $line -> prefix left bottom right top suffix]} {
      error "handoff: unexpected line in the obstructions of $out/$design.lef: $line"
    }
    lassign [lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }] a b c d
    if {$a >= $x2 || $c <= $x1 || $b >= $y2 || $d <= $y1} {
      lappend kept $line
      continue
    }
    incr cut
    set pieces {}
    if {$b < $y1} {
      lappend pieces [list $a $b $c $y1]
    }
    if {$d > $y2} {
      lappend pieces [list $a $y2 $c $d]
    }
    if {$a < $x1} {
      lappend pieces [list $a [expr {max($b, $y1)}] $x1 [expr {min($d, $y2)}]]
    }
    if {$c > $x2} {
      lappend pieces [list $x2 [expr {max($b, $y1)}] $c [expr {min($d, $y2)}]]
    }
    foreach piece $pieces {
      lappend kept "$prefix[join [lmap value $piece { format %.11g [expr {$value / double($dbu)}] }] { }]$suffix"
    }
  }
  set file [open $out/$design.lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "handoff: $cut obstructions of $design cut around the sensor keep-out ($keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2 um)"
}
