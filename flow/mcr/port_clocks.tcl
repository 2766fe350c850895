source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PORT_CLOCKS_STAGE).odb $::env(PORT_CLOCKS_STAGE).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1

# PORT REGISTERS
# A register is a port register when a chain of combinational cells joins it to a signal port:
# forward from an input, backward from an output. Scan, clock and reset ports are left out, and so
# are scan pins and nets of more than 40 pins.
set block [ord::get_db_block]
set registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^scan_|clk|rst} $name]} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set front [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach current $front {
      if {[dict exists $seen $current] || [$current getITermCount] > 40} {
        continue
      }
      dict set seen $current 1
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {($input && ![$iterm isInputSignal]) || (!$input && ![$iterm isOutputSignal])} {
          continue
        }
        if {[$master isSequential] || [$master isBlock]} {
          if {[[$iterm getMTerm] getName] ni {SE SI}} {
            dict set registers [$inst getName] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && (($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal]))} {
            lappend next $other_net
          }
        }
      }
    }
    set front $next
  }
}

# CLOCK ARRIVAL
# The arrival of the rising edge, which the registers take, at each register's clock pin less that
# of the edge at the clock's port, at the corner loaded, for the clock named by PORT_CLOCKS_CLOCK.
set arrivals {}
foreach name [dict keys $registers] {
  set inst [$block findInst $name]
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} {
      set clock_pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      break
    }
  }
  if {$clock_pin eq ""} {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    continue
  }
  set start [$path start_path]
  if {[get_full_name [$start pin]] ne $::env(PORT_CLOCKS_CLOCK)} {
    continue
  }
  lappend arrivals [list [expr {([$path arrival] - [$start arrival]) * 1e12}] $name]
}
set count [llength $arrivals]
if {$count < 100} {
  error "port_clocks: only $count port registers on $::env(PORT_CLOCKS_CLOCK)"
}

# SPREAD
set limit $::env(PORT_CLOCKS_WINDOW_PS)
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / $count}]
set outside [llength [lsearch -all -inline -not [lmap entry $arrivals {expr {abs([lindex $entry 0] - $mean) > $limit}}] 0]]
set sorted [lsort -real -index 0 $arrivals]
puts [format "port_clocks: %d port registers on %s, mean arrival %.1f ps, %d more than %.2f ps from it" \
  $count $::env(PORT_CLOCKS_CLOCK) $mean $outside $limit]
foreach quantile {0 0.05 0.25 0.5 0.75 0.95 1} {
  lassign [lindex $sorted [expr {min($count - 1, int($quantile * $count))}]] arrival name
  puts [format "port_clocks: quantile %.2f %.1f ps %s" $quantile $arrival $name]
}

# BALANCE OF THE SLICES AGAINST THE TOP
# A slice's registers are clocked at the arrival at its clock pin plus its own tree's mean delay,
# which PORT_CLOCKS_TREE gives for the corner loaded (flow/mcr_slice/tree_mean.tcl, from the routed
# slice). Their mean is set against the mean over all the top's own registers on the clock.
proc port_clocks_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  set start [$path start_path]
  if {[get_full_name [$start pin]] ne $::env(PORT_CLOCKS_CLOCK)} {
    return ""
  }
  return [expr {([$path arrival] - [$start arrival]) * 1e12}]
}

set channel [open $::env(PORT_CLOCKS_TREE) r]
set tree_mean ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^corner (\S+) sinks \d+ mean (\S+) } $line -> tree_corner tree_mean]} {
    break
  }
}
close $channel
if {$tree_mean eq ""} {
  error "port_clocks: no mean in $::env(PORT_CLOCKS_TREE)"
}
set loaded [sta::scenes]
if {[llength $loaded] != 1 || [lindex $loaded 0] ne $tree_corner} {
  error "port_clocks: the slice's tree file is for $tree_corner, the session has corners $loaded"
}

set top_arrivals {}
set slice_arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!([$master isSequential] || [$master isBlock]) || [regexp {^ICG} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || !([$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk})} {
      continue
    }
    set arrival [port_clocks_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if {$arrival ne ""} {
      if {[$master isBlock]} {
        lappend slice_arrivals [list $arrival [$inst getName]]
      } else {
        lappend top_arrivals $arrival
      }
    }
    break
  }
}
if {[llength $top_arrivals] < 1000 || [llength $slice_arrivals] < 1} {
  error "port_clocks: [llength $top_arrivals] top registers and [llength $slice_arrivals] slices on $::env(PORT_CLOCKS_CLOCK)"
}
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set sorted_top [lsort -real $top_arrivals]
set pins [lmap entry $slice_arrivals {lindex $entry 0}]
set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
foreach entry [lsort -index 1 $slice_arrivals] {
  lassign $entry arrival name
  puts [format "port_clocks: slice %s clock pin %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" \
    $name $arrival [expr {$arrival + $tree_mean}] [expr {$arrival + $tree_mean - $top_mean}]]
}
set offset [expr {$pin_mean + $tree_mean - $top_mean}]
set limit $::env(PORT_CLOCKS_BALANCE_PS)
puts [format "port_clocks: %s corner: %d top registers, mean %.1f ps (5%% %.1f, 95%% %.1f); %d slices, clock pin mean %.1f ps + tree %.1f ps = %.1f ps" \
  $tree_corner [llength $top_arrivals] $top_mean \
  [lindex $sorted_top [expr {int(0.05 * [llength $sorted_top])}]] [lindex $sorted_top [expr {int(0.95 * [llength $sorted_top])}]] \
  [llength $pins] $pin_mean $tree_mean [expr {$pin_mean + $tree_mean}]]
puts [format "port_clocks: balance %+.1f ps (slices' registers less the top's), limit %.1f ps: %s" \
  $offset $limit [expr {abs($offset) <= $limit ? "met" : "MISSED"}]]
if {$outside > 0 || abs($offset) > $limit} {
  error [format "port_clocks: FAIL, %d port registers outside the window, balance %+.1f ps" $outside $offset]
}
