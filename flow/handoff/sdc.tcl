# The constraints of one mode, resolved into a plain SDC. The port budgets count from the
# register nearest the mean clock arrival at the slow and the fast corner together, as in the
# flow, and the SDC names that register's clock pin as the reference pin.
set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
define_corners slow fast
foreach lib $::env(HANDOFF_SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_DIR)/$design.spef

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_DIR)/$design.spef
set_propagated_clock [all_clocks]

set resolved $::env(HANDOFF_DIR)/${design}_$mode.sdc
write_sdc $resolved.body
set file [open $resolved w]
puts $file "set_units -time ps -capacitance fF"
set body [open $resolved.body]
fcopy $body $file
close $body
close $file
file delete $resolved.body
puts "handoff: $design $mode constraints written"
