set design $::env(READBACK_DESIGN)
set step $::env(READBACK_STEP)
set views $::env(HANDOFF_DIR)
set report [open $::env(READBACK_OUT) w]
fconfigure $report -buffering line

proc figure {name value} {
  puts $::report "FIGURE $name $value"
}

proc fail {detail} {
  puts $::report "FAIL $detail"
}

proc need {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
}

proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

# LAYOUT
# The database's outline and pins against the abstract LEF and the Liberty of every corner. The
# outline and pin names also go to a file for the GDS step.
proc layout {} {
  global design views
  need $::env(READBACK_DB)
  read_db $::env(READBACK_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set dbu [$block getDefUnits]
  figure instances [llength [$block getInsts]]
  figure outline_um "[expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"

  set ports {}
  set directions {}
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] $bterm
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set directions [$bterm getName] supply
    } else {
      dict set directions [$bterm getName] [string tolower [$bterm getIoType]]
    }
  }
  figure ports [dict size $ports]
  set file [open $::env(READBACK_PORTS) w]
  puts $file "outline [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
  foreach name [lsort [dict keys $ports]] {
    puts $file "port $name"
  }
  close $file

  # Abstract LEF
  need $views/$design.lef
  read_lef $views/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "LEF: $views/$design.lef has no macro $design"
  } else {
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      fail "LEF: size [$master getWidth] x [$master getHeight] against the database's [$die dx] x [$die dy] (dbu)"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      dict set pins [$mterm getName] $mterm
    }
    foreach name [lsort [dict keys $ports]] {
      if {![dict exists $pins $name]} {
        fail "LEF: pin $name of the database is missing"
        continue
      }
      set box [[dict get $pins $name] getBBox]
      set bterm_box [[dict get $ports $name] getBBox]
      set lef [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set database [list [expr {[$bterm_box xMin] - $x0}] [expr {[$bterm_box yMin] - $y0}] \
        [expr {[$bterm_box xMax] - $x0}] [expr {[$bterm_box yMax] - $y0}]]
      if {$lef ne $database} {
        fail "LEF: pin $name at $lef against the database's $database (dbu)"
      }
    }
    foreach name [dict keys $pins] {
      if {![dict exists $ports $name]} {
        fail "LEF: pin $name is not in the database"
      }
    }
    figure lef_pins [dict size $pins]
  }

  # Liberty
  # A view written with another corner's cells loaded gets that corner's delays, so the mean
  # clock-to-output delay must fall from slow to typical to fast.
  set means {}
  foreach corner {slow typical fast} {
    set path $views/${design}_$corner.lib
    need $path
    read_liberty $path
    set library [sta::find_liberty ${design}_$corner]
    if {$library eq "NULL" || [set cell [$library find_liberty_cell $design]] eq "NULL"} {
      fail "Liberty $corner: no cell $design in library ${design}_$corner"
      continue
    }
    set found {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          dict set found [$member name] [get_property $member direction]
        }
        $members finish
      } else {
        if {[$port is_pwr_gnd]} {
          dict set found [$port name] supply
        } else {
          dict set found [$port name] [get_property $port direction]
        }
      }
    }
    $iterator finish
    # write_timing_model writes the supply pins as plain inputs, without pg_pin groups.
    dict for {name direction} $directions {
      if {![dict exists $found $name]} {
        fail "Liberty $corner: port $name of the database is missing"
      } elseif {[dict get $found $name] ne $direction && !($direction eq "supply" && [dict get $found $name] eq "input")} {
        fail "Liberty $corner: port $name is [dict get $found $name], the database's is $direction"
      }
    }
    dict for {name direction} $found {
      if {![dict exists $directions $name]} {
        fail "Liberty $corner: port $name is not in the database"
      }
    }
    figure liberty_${corner}_ports [dict size $found]

    set text [read [set file [open $path]]]
    close $file
    set sum 0.0
    set count 0
    foreach {all group values} [regexp -all -inline {(cell_rise|cell_fall)\([^)]*\)\s*\{[^\}]*values\("([^"]*)"\)} $text] {
      foreach value [split $values ,] {
        set sum [expr {$sum + [string trim $value]}]
        incr count
      }
    }
    if {!$count} {
      fail "Liberty $corner: no cell_rise or cell_fall table in $path"
      continue
    }
    dict set means $corner [expr {$sum / $count}]
    figure liberty_${corner}_mean_delay_ps [format %.2f [dict get $means $corner]]
  }
  if {[dict size $means] == 3 && !([dict get $means slow] > [dict get $means typical] \
    && [dict get $means typical] > [dict get $means fast])} {
    fail "Liberty: mean delays slow [dict get $means slow], typical [dict get $means typical], fast [dict get $means fast] ps are not in corner order"
  }
}

# SENSOR KEEP-OUT
# The chip places the process monitor and thermal sensor in the keep-out, so no obstruction and no
# pin shape of the abstract LEF may overlap it, on any layer. A shape that only touches its edge is
# allowed. The keep-out comes from the same geometry script as the floorplan's.
proc keepout {} {
  global design views
  need $::env(READBACK_DB)
  read_db $::env(READBACK_DB)
  need $::env(READBACK_GEOMETRY)
  source $::env(READBACK_GEOMETRY)
  set geometry [floorplan_geometry]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  if {round([dict get $geometry width] * $dbu) != [$die dx] || round([dict get $geometry height] * $dbu) != [$die dy]} {
    error "$::env(READBACK_GEOMETRY) gives a die of [dict get $geometry width] x [dict get $geometry height] um,\
      the database's is [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"
  }
  lassign [dict get $geometry keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
  figure keepout_um "$keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2"
  set x1 [expr {round($keepout_x1 * $dbu) - [$die xMin]}]
  set y1 [expr {round($keepout_y1 * $dbu) - [$die yMin]}]
  set x2 [expr {round($keepout_x2 * $dbu) - [$die xMin]}]
  set y2 [expr {round($keepout_y2 * $dbu) - [$die yMin]}]

  need $views/$design.lef
  read_lef $views/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "LEF: $views/$design.lef has no macro $design"
    return
  }
  set inside {}
  foreach box [$master getObstructions] {
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      set layer [$box getTechLayer]
      lappend inside [expr {$layer eq "NULL" ? "a via" : [$layer getName]}]
    }
  }
  figure keepout_obstructions [llength $inside]
  if {[llength $inside]} {
    fail "LEF: obstructions on [join [lsort -unique $inside] {, }] overlap the sensor keep-out"
  }
  set pins 0
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          incr shapes
        }
      }
    }
    if {$shapes} {
      incr pins
      fail "LEF: pin [$mterm getName] has a shape in the sensor keep-out"
    }
  }
  figure keepout_pins $pins
}

# NETLIST WITH POWER PINS
# Read against the kit's and the macros' LEF, it must link with every instance of the database and
# every instance's supply pins connected.
proc power_netlist {} {
  global design views
  need $views/${design}_pg.v
  foreach lef $::env(READBACK_LEF_FILES) {
    need $lef
    read_lef $lef
  }
  read_verilog $views/${design}_pg.v
  link_design $design
  set block [ord::get_db_block]
  figure pg_instances [llength [$block getInsts]]
  set open 0
  set first ""
  foreach instance [$block getInsts] {
    foreach iterm [$instance getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$first eq ""} {
          set first "[$instance getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  figure pg_open_supply_pins $open
  if {$open} {
    fail "netlist with power pins: $open supply pins are not connected, first $first"
  }
}

# TIMING
# One mode at one corner. flow is the database with the repository's constraints of the mode,
# database the database with the hand-off SDC of the mode and corner, netlist the hand-off netlist
# with that SDC, each with the hand-off SPEF. The SPEF is read again after the constraints, because
# a load set after it is timed wrongly until then.
proc timing {} {
  global design views
  set mode $::env(READBACK_MODE)
  set corner $::env(READBACK_CORNER)
  set side $::env(READBACK_SIDE)
  set spef $views/$design.spef
  need $spef
  foreach lib $::env(READBACK_LIB_FILES) {
    need $lib
    read_liberty $lib
  }
  if {$side eq "netlist"} {
    need $views/$design.v
    read_verilog $views/$design.v
    if {![link_design $design]} {
      error "link_design $design failed on $views/$design.v"
    }
  } else {
    need $::env(READBACK_DB)
    read_db $::env(READBACK_DB)
  }
  set log [captured {read_spef $spef}]
  if {$side eq "flow"} {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    append log [captured {read_sdc $::env(READBACK_SDC)}]
  } else {
    set sdc $views/${design}_${mode}_$corner.sdc
    need $sdc
    append log [captured {read_sdc $sdc}]
  }
  append log [captured {read_spef $spef}]
  set_propagated_clock [all_clocks]
  set warnings [regexp -all -line -inline {^Warning.*$} $log]
  figure warnings [llength $warnings]
  if {[llength $warnings]} {
    fail "$side $mode $corner: [llength $warnings] warnings reading the SPEF and SDC, first: [lindex $warnings 0]"
  }
  set annotation [captured {report_parasitic_annotation}]
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    figure unannotated_drivers $unannotated
  }
  figure setup_wns_ps [ps [sta::worst_slack_cmd max]]
  figure hold_wns_ps [ps [sta::worst_slack_cmd min]]
  figure setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
  figure hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
}

if {[catch {
  switch -- $step {
    layout {layout}
    power {power_netlist}
    keepout {keepout}
    timing {timing}
    default {error "unknown step $step"}
  }
} message]} {
  if {$step eq "timing"} {
    set step "timing on the $::env(READBACK_SIDE)"
  }
  fail "$step: $message"
}
puts $report END
close $report
