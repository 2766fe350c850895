# The constraints of one mode at one corner, resolved into a plain SDC that names the reference
# register's clock pin. Only this corner's cells are loaded, as in sign-off, because the register
# nearest the mean clock arrival differs between corners. A session with two corners would also
# need read_spef -corner for each, since a read_spef without it annotates the first corner alone.
set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_DIR)/$design.spef

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_DIR)/$design.spef
set_propagated_clock [all_clocks]

set resolved $::env(HANDOFF_DIR)/${design}_${mode}_$corner.sdc
write_sdc $resolved.body
set file [open $resolved w]
puts $file "set_units -time ps -capacitance fF"
set body [open $resolved.body]
fcopy $body $file
close $body
close $file
file delete $resolved.body
puts "handoff: $design $mode $corner constraints written"
