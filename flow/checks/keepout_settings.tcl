set passed 0
set failed 0
proc pass {item detail} { incr ::passed; puts "PASS $item: $detail" }
proc fail {item detail} { incr ::failed; puts "FAIL $item: $detail" }

if {[catch {
  source [file join [file dirname [info script]] keepout.tcl]

  # STAND-IN TOP
  # The top's floorplan hooks run on the ports of its RTL (KEEPOUT_PORTS) with no slice placed.
  # The die follows from the slice's outline, so the empty stand-in slice has the built one.
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set master [odb::dbMaster_create [odb::dbLib_create $db slice_stand_in [$db getTech]] mcr_slice]
  $master setWidth [expr {round(101.25 * $dbu)}]
  $master setHeight [expr {round(109.08 * $dbu)}]
  $master setType BLOCK
  $master setFrozen
  read_verilog $::env(KEEPOUT_PORTS)
  link_design $::env(DESIGN_NAME)

  # FLOORPLAN HOOKS
  source $::env(PRE_FLOORPLAN_TCL)
  initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
  source $::env(MAKE_TRACKS)
  source $::env(FOOTPRINT_TCL)
  source $::env(TAPCELL_TCL)
  source $::env(PDN_TCL)
  pdngen
  set block [ord::get_db_block]
  write_db $::env(KEEPOUT_DB)
  pass settings [format "floorplan built, die %.3f x %.3f um, [llength [$block getInsts]] instances" \
    [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]

  check_keepout $block
} message]} {
  fail settings "could not build or check the floorplan: $message"
}

puts "keep-out settings: $passed passed, $failed failed"
exit [expr {$failed || !$passed}]
