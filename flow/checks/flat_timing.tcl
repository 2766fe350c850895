set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set failed 0
set started [clock seconds]

proc figure {name value} {
  puts $::report "FIGURE $name $value"
}

proc fail {detail} {
  incr ::failed
  puts $::report "FAIL $detail"
  puts "flat timing $::mode $::corner: FAIL $detail"
}

proc finish {} {
  figure seconds [expr {[clock seconds] - $::started}]
  puts $::report "RESULT [expr {$::failed ? "fail" : "pass"}] $::failed"
  close $::report
  exit [expr {$::failed ? 1 : 0}]
}

proc step {name} {
  puts "flat timing $::mode $::corner: $name at [expr {[clock seconds] - $::started}] s"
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

proc ps {value} {
  format %.1f $value
}

set report [open $report_file w]
fconfigure $report -buffering line
puts $report "Flat timing of $::env(FLAT_TOP), mode $mode, corner $corner"
puts $report "Parasitics: $::env(FLAT_PARASITICS_LABEL)"

# INPUTS
foreach name {FLAT_LIB_FILES FLAT_NETLISTS FLAT_SPEF FLAT_SDC} {
  if {![llength $::env($name)]} {
    fail "$name is empty"
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      fail "$name: $path is missing"
    }
  }
}
if {$::env(FLAT_BLOCK) ne "" && ![file readable $::env(FLAT_BLOCK_SPEF)]} {
  fail "FLAT_BLOCK_SPEF: $::env(FLAT_BLOCK_SPEF) is missing"
}
if {$failed} {
  finish
}

# DESIGN
step design
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} {
  fail "link_design $::env(FLAT_TOP) failed"
  finish
}

# Each copy of the block is a hierarchical instance of the top.
set blocks {}
if {$::env(FLAT_BLOCK) ne ""} {
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq $::env(FLAT_BLOCK)} {
      lappend blocks [get_full_name $instance]
    }
  }
  if {![llength $blocks]} {
    fail "no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
    finish
  }
}
figure block_instances [llength $blocks]
figure cells [llength [get_cells -hierarchical *]]

# PARASITICS
step parasitics
# A name that the SPEF holds and the netlist lacks is only a warning in read_spef, so the
# warnings are counted.
set spef_log ""
set reads [list [list $::env(FLAT_SPEF)]]
foreach instance $blocks {
  lappend reads [list -path $instance $::env(FLAT_BLOCK_SPEF)]
}
foreach arguments $reads {
  if {[catch {append spef_log [captured {read_spef {*}$arguments}]} message]} {
    fail "read_spef $arguments: $message"
  }
}
set spef_warnings [regexp -all -line {^Warning} $spef_log]
figure spef_warnings $spef_warnings
if {$spef_warnings} {
  puts $report [join [lrange [split $spef_log "\n"] 0 19] "\n"]
  fail "read_spef gave $spef_warnings warnings"
}

# A driver without a load (an unread input, a tree's dummy load, an unused macro output) has no
# wire to extract, so only unannotated drivers with a load count.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "report_parasitic_annotation names $name, which is no pin"
    continue
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $connected finish
  if {$loads} {
    lappend unannotated $name
  }
}
figure unannotated_loaded_drivers [llength $unannotated]
if {[llength $unannotated] > $::env(FLAT_UNANNOTATED_MAX)} {
  fail "[llength $unannotated] drivers with loads have no parasitics (at most $::env(FLAT_UNANNOTATED_MAX)), first [lrange $unannotated 0 4]"
}

# CONSTRAINTS
step constraints
# The top's constraints with the tree built: the port budgets then count from the mean clock
# arrival at every register of the flat design, the blocks' registers included.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which in shift would leave every
# register behind a clock gate untimed. Each gate's SE is held at 0 instead, against the propagated
# value (STA-1521), so the gate passes the clock as it does in shift and only its ENA is timed.
if {$mode eq "shift"} {
  set gate_enables {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend gate_enables [get_full_name $cell]/SE
    }
  }
  figure shift_clock_gates [llength $gate_enables]
  if {[llength $gate_enables]} {
    captured {set_case_analysis 0 [get_pins $gate_enables]}
  }
}

# Sign-off at the top takes the mean over the top's own registers alone, so the shift that the
# blocks' registers bring to the reference is recorded.
step arrivals
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  set where top
  foreach instance $blocks {
    if {[string equal -length [string length $instance/] $instance/ [get_full_name $pin]]} {
      set where blocks
      break
    }
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    continue
  }
  dict lappend arrivals $where [expr {($early + $late) / 2}]
}
dict for {where values} $arrivals {
  figure clock_arrival_${where}_ps [ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    puts $report "Port budgets of [lindex [split $key ,] 0] count from [get_full_name $pin], arrival [ps [get_property $pin arrival_min_rise]] to [ps [get_property $pin arrival_max_rise]] ps"
  }
}
step checks

# Input and output delays are judged at each level by sign-off, so only endpoints, clocks and
# loops are checked here. In func the scan inputs are false paths, which leaves the first scan
# input of every chain without a constrained path: such an endpoint is accepted when every
# startpoint behind it is a scan_in port.
set setup_log [captured {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
set unconstrained {}
set scan_only 0
set problems {}
set in_endpoints 0
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoint} $line]} {
    set in_endpoints 1
    continue
  }
  if {[regexp {^Warning} $line]} {
    set in_endpoints 0
    lappend problems $line
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {!$in_endpoints} {
    lappend problems $name
    continue
  }
  set starts [get_fanin -to [get_pins $name] -flat -startpoints_only]
  set from_scan_in [expr {[llength $starts] > 0}]
  foreach start $starts {
    if {![string match {scan_in\[*\]} [get_full_name $start]]} {
      set from_scan_in 0
    }
  }
  if {$mode eq "func" && $from_scan_in && [string match */SI $name]} {
    incr scan_only
  } else {
    lappend unconstrained $name
  }
}
figure unconstrained_endpoints [llength $unconstrained]
figure scan_in_only_endpoints $scan_only
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 4]"
}
if {[llength $problems]} {
  puts $report $setup_log
  fail "check_setup: [lindex $problems 0]"
}

# SLACK
step slack
# The commands below answer in seconds.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
figure setup_wns_ps [ps $setup_wns]
figure setup_tns_ps [ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure setup_violations [sta::endpoint_violation_count max]
figure hold_wns_ps [ps $hold_wns]
figure hold_tns_ps [ps [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
figure hold_violations [sta::endpoint_violation_count min]
if {$setup_wns < 0} {
  fail "setup WNS [ps $setup_wns] ps"
}
if {$hold_wns < 0} {
  fail "hold WNS [ps $hold_wns] ps"
}

# ACROSS THE BOUNDARY
step boundary
# Into a block is every path through one of its inputs, out of it every path through one of its
# outputs; the clock input is left out. On a block timed alone these are its port paths.
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc describe {path} {
  if {$path eq ""} {
    return "none"
  }
  return "[ps [get_property $path slack]] ps from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

if {[llength $blocks]} {
  set inputs {}
  set outputs {}
  foreach instance $blocks {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      if {[$pin port_name] eq "clk"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  set into [list -through $inputs]
  set out_of [list -through $outputs]
} else {
  set into [list -from [all_inputs -no_clocks]]
  set out_of [list -to [all_outputs]]
}
foreach {direction through} [list into $into out_of $out_of] {
  foreach {side check} {max setup min hold} {
    set path [worst $side {*}$through]
    figure ${check}_${direction}_ps [expr {$path eq "" ? "none" : [ps [get_property $path slack]]}]
    puts $report "Worst $check path $direction the block: [describe $path]"
  }
}

# INSIDE EACH BLOCK
step inside
# Paths that start and end in one copy of the block, endpoint by endpoint, for the comparison
# with the block timed alone. Endpoint names are written relative to the block.
set endpoint_file [open $::env(FLAT_ENDPOINTS) w]
set units $blocks
if {![llength $blocks]} {
  set units [list ""]
}
foreach unit $units {
  set prefix [expr {$unit eq "" ? "" : "$unit/"}]
  set starts {}
  foreach pin [all_registers -clock_pins] {
    if {[string equal -length [string length $prefix] $prefix [get_full_name $pin]]} {
      lappend starts $pin
    }
  }
  set ends {}
  foreach pin [all_registers -data_pins] {
    if {[string equal -length [string length $prefix] $prefix [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  foreach {side check} {max setup min hold} {
    set worst_slack ""
    foreach path [find_timing_paths -path_delay $side -from $starts -to $ends -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set name [string range [get_full_name [get_property $path endpoint]] [string length $prefix] end]
      puts $endpoint_file "$check [expr {$unit eq "" ? "alone" : $unit}] $name $slack"
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
      }
    }
    figure ${check}_inside_[expr {$unit eq "" ? "alone" : $unit}]_ps [ps $worst_slack]
  }
}
close $endpoint_file

# WORST PATHS
step paths
puts $report "\nWorst setup path"
puts $report [captured {report_checks -path_delay max -format full_clock_expanded -digits 1}]
puts $report "Worst hold path"
puts $report [captured {report_checks -path_delay min -format full_clock_expanded -digits 1}]
foreach {direction through} [list into $into out_of $out_of] {
  puts $report "Worst setup path $direction the block"
  puts $report [captured {report_checks -path_delay max {*}$through -format full_clock_expanded -digits 1}]
  puts $report "Worst hold path $direction the block"
  puts $report [captured {report_checks -path_delay min {*}$through -format full_clock_expanded -digits 1}]
}
finish
