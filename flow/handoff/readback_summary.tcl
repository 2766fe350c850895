set views $::env(HANDOFF_DIR)
set work $::env(READBACK_DIR)
set tolerance $::env(READBACK_TOLERANCE_PS)
set passed 0
set failed 0
set failures {}
set failed_sessions {}
set table {}

proc judge {item problems} {
  if {[llength $problems]} {
    incr ::failed
    foreach problem $problems {
      lappend ::failures "handoff-check: FAIL $item: $problem"
    }
  } else {
    incr ::passed
  }
}

# A session's figures; a missing or unfinished result is a failure of its own.
proc session {name problems_name} {
  upvar $problems_name problems
  set path $::work/$name.txt
  if {![file exists $path]} {
    lappend problems "$name gave no result (log $::work/$name.log)"
    lappend ::failed_sessions $name
    return {}
  }
  set file [open $path]
  set lines [split [string trimright [read $file]] "\n"]
  close $file
  if {[lindex $lines end] ne "END"} {
    lappend problems "$name did not finish (log $::work/$name.log)"
  }
  set figures {}
  foreach line $lines {
    if {[regexp {^FAIL (.*)$} $line -> detail]} {
      lappend problems $detail
      lappend ::failed_sessions $name
    } elseif {[regexp {^FIGURE (\S+) (.*)$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  return $figures
}

# A figure that a failed session left out is not reported again.
proc number {figures key name problems_name} {
  upvar $problems_name problems
  if {$name in $::failed_sessions} {
    return ""
  }
  if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
    lappend problems "$name gave no $key"
    return ""
  }
  return [dict get $figures $key]
}

# MANIFEST
set problems {}
set manifest $views/manifest.txt
if {![file exists $manifest]} {
  lappend problems "$manifest is missing"
} else {
  set file [open $manifest]
  set text [read $file]
  close $file
  set listed {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(\d+)\s+([0-9a-f]{64})\s} $line -> name bytes sum]} {
      dict set listed $name $sum
    } elseif {[regexp {^levels\s+(.*)$} $line -> levels]} {
      set manifest_levels $levels
    }
  }
  foreach level $::env(HANDOFF_LEVELS) {
    if {![info exists manifest_levels] || $level ni $manifest_levels} {
      lappend problems "$level is not among the manifest's levels"
    }
    foreach name [list $level.gds $level.lef $level.v ${level}_pg.v $level.spef] {
      if {![dict exists $listed $name]} {
        lappend problems "$name is not listed"
      }
    }
  }
  dict for {name sum} $listed {
    if {![file exists $views/$name]} {
      lappend problems "$name is listed but missing"
    } elseif {[lindex [exec sha256sum $views/$name] 0] ne $sum} {
      lappend problems "$name differs from the manifest's checksum"
    }
  }
}
judge manifest $problems

foreach level $::env(HANDOFF_LEVELS) {
  # LEF, LIBERTY, GDS
  set problems {}
  set layout [session ${level}_layout problems]
  judge "$level LEF and Liberty" $problems

  set problems {}
  session ${level}_gds problems
  judge "$level GDS" $problems

  if {$level in $::env(HANDOFF_KEEPOUT_LEVELS)} {
    set problems {}
    session ${level}_keepout problems
    judge "$level LEF keep-out" $problems
  }

  # NETLIST WITH POWER PINS
  set problems {}
  set power [session ${level}_power problems]
  set instances [number $layout instances ${level}_layout problems]
  set pg_instances [number $power pg_instances ${level}_power problems]
  if {$instances ne "" && $pg_instances ne "" && $instances != $pg_instances} {
    lappend problems "$pg_instances instances in the netlist with power pins, $instances in the database"
  }
  judge "$level netlist with power pins" $problems

  # TIMING
  foreach mode $::env(HANDOFF_MODES) {
    foreach corner $::env(HANDOFF_CORNERS) {
      set problems {}
      set row [list $level $mode $corner]
      foreach side {flow database netlist} {
        set figures($side) [session ${level}_${mode}_${corner}_$side problems]
      }
      # Every driver that has parasitics in the database has them in the netlist too
      set unannotated_netlist [number $figures(netlist) unannotated_drivers ${level}_${mode}_${corner}_netlist problems]
      set unannotated_database [number $figures(database) unannotated_drivers ${level}_${mode}_${corner}_database problems]
      if {$unannotated_netlist ne "" && $unannotated_database ne "" && $unannotated_netlist != $unannotated_database} {
        lappend problems "$unannotated_netlist drivers without parasitics in the netlist, $unannotated_database in the database"
      }
      foreach check {setup hold} {
        foreach side {flow database netlist} {
          set slack($side) [number $figures($side) ${check}_wns_ps ${level}_${mode}_${corner}_$side problems]
          lappend row $slack($side)
        }
        if {$slack(netlist) ne "" && $slack(database) ne "" && abs($slack(netlist) - $slack(database)) > $tolerance} {
          lappend problems "$check WNS $slack(netlist) ps from the netlist, $slack(database) ps from the database, same SPEF and SDC"
        }
        if {$slack(flow) ne "" && $slack(database) ne "" && abs($slack(flow) - $slack(database)) > $tolerance} {
          lappend problems "$check WNS $slack(database) ps with the hand-off SDC, $slack(flow) ps with the repository's constraints"
        }
      }
      lappend table $row
      judge "$level $mode $corner" $problems
    }
  }
}

# REPORT
set file [open $work/summary.txt w]
puts $file [format "%-10s %-6s %-8s %10s %10s %10s %10s %10s %10s" level mode corner \
  setup_flow setup_db setup_net hold_flow hold_db hold_net]
foreach row $table {
  puts $file [format "%-10s %-6s %-8s %10s %10s %10s %10s %10s %10s" {*}$row]
}
puts $file ""
puts $file [join $failures "\n"]
close $file
foreach line $failures {
  puts $line
}
puts "handoff-check: $::env(HANDOFF_LEVELS): $passed passed, $failed failed (slack table in $work/summary.txt)"
exit [expr {$failed ? 1 : 0}]
