set work $::env(FLAT_WORK)
set failures {}

proc read_report {path} {
  set figures {}
  set fails {}
  set result ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^FIGURE (\S+) (.*)$} $line -> name value]} {
      dict set figures $name $value
    } elseif {[regexp {^FAIL (.*)$} $line -> detail]} {
      lappend fails $detail
    } else {
      regexp {^RESULT (\S+)} $line -> result
    }
  }
  close $file
  return [list $figures $fails $result]
}

proc value {figures name} {
  if {[dict exists $figures $name]} {
    return [dict get $figures $name]
  }
  return "-"
}

# NETLISTS AND PARASITICS
set parasitics {}
foreach level {top slice} {
  set log $work/${level}_views.log
  if {![file exists $log]} {
    lappend failures "$level views: not run"
    continue
  }
  set file [open $log]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {flat views: FAIL (.*)$} $line -> detail]} {
      lappend failures "$level views: $detail"
    }
  }
  if {![regexp -line {^flat views: done$} $text] || ![file exists $work/$level.v] || ![file exists $work/$level.spef]} {
    lappend failures "$level views: netlist or parasitics not written (see $log)"
  }
  if {[file exists $work/${level}_parasitics.txt]} {
    set file [open $work/${level}_parasitics.txt]
    lappend parasitics [string trim [string map {"flat views: " ""} [read $file]]]
    close $file
  }
}
set estimate [expr {[string first "parasitics estimate" [join $parasitics]] >= 0}]
if {$estimate} {
  lappend failures "top: parasitics are placement estimates, so this run is no check"
}

# SESSIONS
set comparison {}
set worst_setup {}
set worst_hold {}
foreach mode $::env(FLAT_MODES) {
  foreach corner $::env(FLAT_CORNERS) {
    foreach kind {flat alone} {
      set path $work/${kind}_${mode}_${corner}.txt
      if {![file exists $path]} {
        lappend failures "$kind $mode $corner: no report"
        dict set sessions $kind $mode $corner {}
        continue
      }
      lassign [read_report $path] figures fails result
      foreach detail $fails {
        lappend failures "$kind $mode $corner: $detail"
      }
      if {$result eq ""} {
        lappend failures "$kind $mode $corner: did not finish (see [file rootname $path].log)"
      }
      dict set sessions $kind $mode $corner $figures
      foreach {check store} {setup worst_setup hold worst_hold} {
        set slack [value $figures ${check}_wns_ps]
        if {$slack ne "-" && ([llength [set $store]] == 0 || $slack < [lindex [set $store] 0])} {
          set $store [list $slack "$kind $mode $corner"]
        }
      }
    }
  }
}

# INSIDE A SLICE AGAINST THE SLICE ALONE
# Endpoint by endpoint, over paths that start and end in one copy, flat less alone.
proc endpoint_slacks {path} {
  set slacks {}
  if {![file exists $path]} {
    return $slacks
  }
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 4} {
      lassign $line check unit name slack
      dict lappend slacks $check [list $unit $name $slack]
    }
  }
  close $file
  return $slacks
}

foreach mode $::env(FLAT_MODES) {
  foreach corner $::env(FLAT_CORNERS) {
    set alone [endpoint_slacks $work/alone_${mode}_${corner}.endpoints]
    set flat [endpoint_slacks $work/flat_${mode}_${corner}.endpoints]
    foreach check {setup hold} {
      set reference {}
      if {[dict exists $alone $check]} {
        foreach entry [dict get $alone $check] {
          dict set reference [lindex $entry 1] [lindex $entry 2]
        }
      }
      set matched 0
      set sum 0.0
      set worst_change ""
      set worst_where ""
      set worst_flat ""
      if {[dict exists $flat $check]} {
        foreach entry [dict get $flat $check] {
          lassign $entry unit name slack
          if {$worst_flat eq "" || $slack < $worst_flat} {
            set worst_flat $slack
          }
          if {![dict exists $reference $name]} {
            continue
          }
          set change [expr {$slack - [dict get $reference $name]}]
          incr matched
          set sum [expr {$sum + $change}]
          if {$worst_change eq "" || $change < $worst_change} {
            set worst_change $change
            set worst_where "$unit/$name"
          }
        }
      }
      set worst_alone ""
      dict for {name slack} $reference {
        if {$worst_alone eq "" || $slack < $worst_alone} {
          set worst_alone $slack
        }
      }
      set mean [expr {$matched ? $sum / $matched : ""}]
      dict set comparison $mode $corner $check [list $worst_flat $worst_alone $matched $mean $worst_change $worst_where]
    }
  }
}

# REPORT
proc ps {value} {
  if {$value eq "" || $value eq "-"} {
    return "-"
  }
  format %.1f $value
}

set lines {}
lappend lines "Flat timing of mcr with every mcr_slice instance"
lappend lines "Top database: $::env(FLAT_TOP_DB)"
lappend lines "Slice database: $::env(FLAT_SLICE_DB)"
lappend lines "Constraints: $::env(FLAT_SDC), one OpenSTA session a mode and corner"
foreach line $parasitics {
  lappend lines "Parasitics: $line"
}
if {$estimate} {
  lappend lines "ESTIMATE: the top's parasitics come from its placement. The figures only show that the check runs."
}
lappend lines ""
lappend lines [format "%-6s %-5s %-6s %9s %11s %6s %9s %11s %6s %9s %9s %9s %9s %6s" \
  mode corner run "setup WNS" "setup TNS" count "hold WNS" "hold TNS" count \
  "in setup" "in hold" "out setup" "out hold" s]
foreach mode $::env(FLAT_MODES) {
  foreach corner $::env(FLAT_CORNERS) {
    foreach kind {flat alone} {
      set figures [dict get $sessions $kind $mode $corner]
      set row [list $mode $corner $kind]
      foreach name {setup_wns_ps setup_tns_ps setup_violations hold_wns_ps hold_tns_ps hold_violations \
          setup_into_ps hold_into_ps setup_out_of_ps hold_out_of_ps seconds} {
        lappend row [value $figures $name]
      }
      lappend lines [format "%-6s %-5s %-6s %9s %11s %6s %9s %11s %6s %9s %9s %9s %9s %6s" {*}$row]
    }
  }
}
lappend lines ""
lappend lines "Slack in ps. For flat runs, in and out are the worst paths through the slice instances' inputs and"
lappend lines "outputs (clock aside); for the slice alone, its port paths."
lappend lines ""
lappend lines "Mean core_clk arrival at the registers (ps). The top's port budgets count from the register"
lappend lines "nearest the mean of all of them in a flat run, and from the top's own registers at sign-off."
lappend lines [format "%-6s %-5s %9s %9s" mode corner top slices]
foreach mode $::env(FLAT_MODES) {
  foreach corner $::env(FLAT_CORNERS) {
    set figures [dict get $sessions flat $mode $corner]
    lappend lines [format "%-6s %-5s %9s %9s" $mode $corner [value $figures clock_arrival_top_ps] [value $figures clock_arrival_blocks_ps]]
  }
}
lappend lines ""
lappend lines "Inside a slice against the slice alone (paths that start and end in one copy, in ps)"
lappend lines [format "%-6s %-5s %-5s %9s %9s %9s %12s %12s  %s" mode corner check flat alone endpoints "mean change" "worst change" "at"]
dict for {mode corners} $comparison {
  dict for {corner checks} $corners {
    dict for {check entry} $checks {
      lassign $entry worst_flat worst_alone matched mean worst_change worst_where
      lappend lines [format "%-6s %-5s %-5s %9s %9s %9s %12s %12s  %s" $mode $corner $check \
        [ps $worst_flat] [ps $worst_alone] $matched [ps $mean] [ps $worst_change] $worst_where]
    }
  }
}
lappend lines ""
if {[llength $failures]} {
  lappend lines "Failures"
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  lappend lines ""
}
set summary "flat timing: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
if {[llength $worst_setup]} {
  append summary ", setup WNS [lindex $worst_setup 0] ps ([lindex $worst_setup 1])"
}
if {[llength $worst_hold]} {
  append summary ", hold WNS [lindex $worst_hold 0] ps ([lindex $worst_hold 1])"
}
if {$estimate} {
  append summary ", top parasitics estimated"
}
append summary ", [llength $failures] failures"
lappend lines $summary

set file [open $work/flat_timing.txt w]
puts $file [join $lines "\n"]
close $file
foreach failure $failures {
  puts "FAIL $failure"
}
puts "report: $work/flat_timing.txt"
puts $summary
exit [expr {[llength $failures] ? 1 : 0}]
