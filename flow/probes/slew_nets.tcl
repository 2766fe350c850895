# SLEW NETS PROBE
# Run through ORFS's run target with one corner loaded (CORNERS=slow): reads SLEW_NETS_DB with its
# SPEF (SLEW_NETS_SPEF) and the constraints, and writes, for each pin over its slew limit, the
# pin, its slew, its net and the net's driver, to SLEW_NETS_OUT; the net names alone go to
# SLEW_NETS_OUT.nets for flow/probes/net_layers.tcl. A probe for the run records, not a check.
foreach name {SLEW_NETS_DB SLEW_NETS_SPEF SLEW_NETS_OUT} {
    if {![info exists ::env($name)]} {
        error "slew_nets: $name is not set"
    }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLEW_NETS_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_NETS_SPEF)
set text_file $::env(SLEW_NETS_OUT).rpt
report_check_types -max_slew -violators -max_count 100000 -no_line_splits > $text_file
set channel [open $text_file r]
set text [read $channel]
close $channel
set out [open $::env(SLEW_NETS_OUT) w]
set nets_out [open $::env(SLEW_NETS_OUT).nets w]
set seen [dict create]
set count 0
foreach line [split $text "\n"] {
    # pin, limit, slew, slack, (VIOLATED)
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        continue
    }
    set pin_object [get_pins -quiet $pin]
    if {$pin_object eq ""} {
        set pin_object [get_ports -quiet $pin]
        set net [get_nets -quiet $pin]
    } else {
        set net [get_nets -quiet -of_objects $pin_object]
    }
    if {$net eq ""} {
        error "slew_nets: no net for $pin"
    }
    set net_name [get_full_name $net]
    set drivers {}
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers "[get_full_name $driver]:[get_property [get_cells -of_objects $driver] ref_name]"
    }
    puts $out [format "%s slew %s limit %s net %s driver %s" $pin $slew $limit $net_name [join $drivers ,]]
    if {![dict exists $seen $net_name]} {
        dict set seen $net_name 1
        puts $nets_out $net_name
    }
    incr count
}
close $out
close $nets_out
if {$count == 0 && [regexp {VIOLATED} $text]} {
    error "slew_nets: violations in the report, none parsed"
}
puts "slew_nets: $count pins over their limit on [dict size $seen] nets"
