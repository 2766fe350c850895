# The feed points that sign-off takes for the top's IR analysis must model the tile's bumps: 16 um
# pads on a 50 um grid for each net, VDD centred at (25 + 50i, 25 + 50j) um and VSS at
# (50 + 50i, 50 + 50j) um. Every pad that lies wholly on the die must be fed, and every point must
# sit on an M9 strap of its own net under a pad of that net.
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
  puts "ir feed check: $::passed passed, $::failed failed"
  if {$::failed || !$::passed} {
    exit 1
  }
  exit 0
}

# INPUTS
foreach name {IR_FEED_DB IR_FEED_TOML} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail inputs "$name does not name a readable file"
    finish
  }
}
read_db $::env(IR_FEED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

set channel [open $::env(IR_FEED_TOML) r]
set text [read $channel]
close $channel

# BUMP PATTERN
set pad 16.0
set pitch 50.0
set offsets {VDD 25.0 VSS 50.0}

foreach net {VDD VSS} {
  # Feed points
  if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> list]} {
    fail $net "no sources.$net line in $::env(IR_FEED_TOML)"
    continue
  }
  set points {}
  foreach entry [regexp -all -inline {\[[^\[\]]*\]} $list] {
    if {![regexp {^\["(\w+)", ([0-9.]+), ([0-9.]+)\]$} $entry -> layer x y]} {
      fail $net "unparsed feed point $entry"
      continue
    }
    lappend points [list $layer $x $y]
  }
  if {![llength $points]} {
    fail $net "no feed point"
    continue
  }

  # M9 straps of the net
  set net_object [$block findNet $net]
  if {$net_object eq "NULL"} {
    fail $net "no such net in the database"
    continue
  }
  set straps {}
  foreach swire [$net_object getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    fail $net "no M9 strap"
    continue
  }

  # Pads of the pattern that lie wholly on the die
  set offset [dict get $offsets $net]
  set pads {}
  for {set x $offset} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      dict set pads [format "%.1f,%.1f" $x $y] 0
    }
  }

  # Each point on a strap of the net, under a pad of the net
  set off_strap 0
  set off_pad 0
  set wrong_layer 0
  foreach point $points {
    lassign $point layer x y
    if {$layer ne "M9"} {
      incr wrong_layer
      continue
    }
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set on_strap 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$x_dbu >= $x1 && $x_dbu <= $x2 && $y_dbu >= $y1 && $y_dbu <= $y2} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      incr off_strap
    }
    set column [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
    set row [expr {round(($y - $offset) / $pitch) * $pitch + $offset}]
    set key [format "%.1f,%.1f" $column $row]
    if {[dict exists $pads $key] && abs($x - $column) <= $pad / 2 && abs($y - $row) <= $pad / 2} {
      dict incr pads $key
    } else {
      incr off_pad
    }
  }
  set unfed {}
  dict for {key count} $pads {
    if {!$count} {
      lappend unfed $key
    }
  }

  set count [llength $points]
  if {$wrong_layer} {
    fail $net "$wrong_layer of $count points are not on M9"
  } else {
    pass $net:layer "$count points on M9"
  }
  if {$off_strap} {
    fail $net:straps "$off_strap of $count points are off the net's M9 straps"
  } else {
    pass $net:straps "every point lies on an M9 strap of $net"
  }
  if {$off_pad} {
    fail $net:pads "$off_pad of $count points lie under no $net pad of the bump pattern"
  } else {
    pass $net:pads "every point lies under a $net pad"
  }
  if {[llength $unfed]} {
    fail $net:coverage "[llength $unfed] of [dict size $pads] $net pads have no point, first at [lindex $unfed 0] um"
  } else {
    pass $net:coverage "all [dict size $pads] $net pads on the die are fed"
  }
}

finish
