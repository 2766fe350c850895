read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "scan_netlist: $::env(SCAN_DB) holds no block"
  exit 1
}

# PHYSICAL CELLS
# Fill, decap and tap cells have no signal pin and no model, so they are left out of the netlist.
set removed 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# NETLIST
write_verilog $::env(SCAN_NETLIST)

# SCAN FLOPS
set scan_flops 0
set names [open $::env(SCAN_FLOPS) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    puts $names [$inst getName]
    incr scan_flops
  }
}
close $names
puts "scan_netlist: [$block getName], [llength [$block getInsts]] instances, $scan_flops scan flops, $removed physical cells left out"
