# INPUTS
# ORFS's run target gives the flow's settings; flow/checks/rc.mk adds the stage, its database,
# the layer RC file under test and the output folder. rc_correlation.py reads what this writes.
foreach name {RC_STAGE RC_DB RC_LAYER_FILE RC_OUT FLOW_SDC SCRIPTS_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc_correlation: $name is not set (run through flow/checks/rc.mk)"
  }
}
set stage $::env(RC_STAGE)
if {$stage ni {place cts grt final}} {
  error "rc_correlation: unknown stage $stage"
}
foreach path [list $::env(RC_DB) $::env(RC_LAYER_FILE) $::env(FLOW_SDC)] {
  if {![file readable $path]} {
    error "rc_correlation: cannot read $path"
  }
}
set out [file join $::env(RC_OUT) $stage]
file mkdir $out

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RC_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Placement times ideal clocks; from the tree on, the constraints count from the built tree.
set ::clock_tree_built [expr {$stage ne "place"}]
source $::env(FLOW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(RC_LAYER_FILE)

if {$stage eq "grt" && ![grt::have_routes]} {
  error "rc_correlation: $::env(RC_DB) holds no global route"
}
if {$stage eq "final" && ![grt::have_detailed_route $block]} {
  error "rc_correlation: $::env(RC_DB) is not routed"
}

# Pin capacitance at the slow corner where the flow defines one
set scene [sta::cmd_scene]
if {"slow" in [sta::scenes]} {
  set scene [sta::find_scene slow]
}

# NETS
# Signal and clock nets with two pins or more; the pin list lets the Python script match a net across
# stages only where its connections are the same.
set nets {}
set file [open $out/nets.tsv w]
puts $file "net\tpins\tpin_cap_ff\tconnections"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set connections {}
  foreach iterm [$net getITerms] {
    lappend connections "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend connections [$bterm getName]
  }
  if {[llength $connections] < 2} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    error "rc_correlation: the timer has no net [$net getName]"
  }
  lappend nets [list $net $sta_net]
  set pin_cap [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
  puts $file [format "%s\t%d\t%.6f\t%s" [$net getName] [llength $connections] $pin_cap [join [lsort $connections] " "]]
}
close $file

proc wire_caps {path} {
  set file [open $path w]
  foreach pair $::nets {
    lassign $pair net sta_net
    puts $file [format "%s\t%.9g" [$net getName] [expr {[$sta_net wire_capacitance $::scene max] * 1e15}]]
  }
  close $file
}

# ESTIMATES AND EXTRACTION
# The estimate's wire capacitance is linear in the unit values, so one estimate with a unit
# capacitance on one layer (or on one direction of signal or clock wires) and next to none
# elsewhere gives each net's length there, and whether the estimate takes it as a clock net.
# The layer file is read again after them: set_layer_rc without -resistance zeroes it.
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set tiny 1e-10

# Values under test, per um in the Liberty's units (kohm and fF)
set file [open $out/layer_rc.tsv w]
puts $file "layer\tresistance\tcapacitance"
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set resistance [est::layer_resistance $layer $scene]
  set capacitance [est::layer_capacitance $layer $scene]
  if {[$layer getType] eq "ROUTING"} {
    set resistance [expr {$resistance * 1e-9}]
  } else {
    set resistance [expr {$resistance * 1e-3}]
  }
  puts $file [format "%s\t%.6g\t%.6g" [$layer getName] $resistance [expr {$capacitance * 1e9}]]
}
puts $file [format "signal\t%.6g\t%.6g" [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
  [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
puts $file [format "clock\t%.6g\t%.6g" [expr {[est::wire_clk_resistance $scene] * 1e-9}] \
  [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
close $file

if {$stage in {place cts}} {
  estimate_parasitics -placement -spef_file $out/estimate.spef
  wire_caps $out/wire_cap.tsv
  foreach unit_kind {signal clock} {
    set other_kind [expr {$unit_kind eq "signal" ? "clock" : "signal"}]
    foreach direction {h v} {
      set other [expr {$direction eq "h" ? "v" : "h"}]
      set_wire_rc -$unit_kind -${direction}_resistance 1 -${direction}_capacitance 1 \
        -${other}_resistance $tiny -${other}_capacitance $tiny
      set_wire_rc -$other_kind -resistance $tiny -capacitance $tiny
      estimate_parasitics -placement
      wire_caps $out/unit_${unit_kind}_$direction.tsv
    }
  }
  source $::env(RC_LAYER_FILE)
  estimate_parasitics -placement
}

if {$stage eq "grt"} {
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
  wire_caps $out/wire_cap.tsv
  foreach unit_layer [concat $routing_layers none] {
    foreach layer $routing_layers {
      set_layer_rc -layer $layer -capacitance [expr {$layer eq $unit_layer ? 1 : $tiny}]
    }
    estimate_parasitics -global_routing
    wire_caps $out/unit_$unit_layer.tsv
  }
  source $::env(RC_LAYER_FILE)
  estimate_parasitics -global_routing
}

if {$stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/extracted.spef
  read_spef $out/extracted.spef
  wire_caps $out/wire_cap.tsv

  # Routed length per layer and vias per cut layer, from the wires' centre lines.
  set file [open $out/routed.tsv w]
  puts $file "net\tlayer\tlength_um\tvias"
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach pair $nets {
    set net [lindex $pair 0]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set lengths [dict create]
    set vias [dict create]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          dict incr vias [[$via getBottomLayer] getName]
          continue
        }
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        set length [expr {(max($dx, $dy) - min($dx, $dy)) / double($dbu)}]
        set layer [[$shape getTechLayer] getName]
        if {[dict exists $lengths $layer]} {
          set length [expr {[dict get $lengths $layer] + $length}]
        }
        dict set lengths $layer $length
      }
    }
    foreach layer [lsort -unique [concat [dict keys $lengths] [dict keys $vias]]] {
      set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
      set count [expr {[dict exists $vias $layer] ? [dict get $vias $layer] : 0}]
      puts $file [format "%s\t%s\t%.4f\t%d" [$net getName] $layer $length $count]
    }
  }
  close $file
}

# ENDPOINTS
# Worst setup slack over the loaded corners, as the flow's repair sees it.
set file [open $out/slack.tsv w]
puts $file "endpoint\tslack_ps"
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && abs($slack) < 1e20} {
    puts $file [format "%s\t%.3f" [get_full_name $pin] $slack]
  }
}
close $file
report_worst_slack -max -digits 2

set margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set file [open $out/done w]
puts $file "stage\t$stage"
puts $file "database\t$::env(RC_DB)"
puts $file "database_time\t[clock format [file mtime $::env(RC_DB)] -format {%Y-%m-%d %H:%M} -gmt 1]"
puts $file "layer_file\t$::env(RC_LAYER_FILE)"
puts $file "setup_margin_ps\t$margin"
close $file
utl::info FLW 890 "rc_correlation: stage $stage written to $out"
