# Only this corner's Liberty is loaded, so the view gets this corner's delays.
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_DIR)/$design.spef

# CONSTRAINTS
# The flow's own constraints, as for the slice's abstract views, with the tree built. The clock
# ports get no driving cell, because write_timing_model would add the driver's delay to every arc
# of the view. The SDC's set_driving_cell is wrapped to leave them out.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach port [all_inputs] {
    if {[lsearch -exact [all_inputs -no_clocks] $port] < 0} {
      lappend clock_ports $port
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[lsearch -exact $clock_ports $port] < 0} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    handoff_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The SPEF is read again after the constraints: a load set after it is timed wrongly until then,
# and the views got the SDC's 5 fF output load on top of every load of their tables.
read_spef $::env(HANDOFF_DIR)/$design.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $::env(HANDOFF_DIR)/${design}_$corner.lib
puts "handoff: $design $corner Liberty written"
