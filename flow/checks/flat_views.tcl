read_db $::env(FLAT_DB)
set block [ord::get_db_block]

# NETLIST
# Cells without a signal pin (taps, fill, decaps) have no timing view and are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(FLAT_NETLIST)
puts "flat views: [$block getName] written to $::env(FLAT_NETLIST)"

# PARASITICS
# extract runs OpenRCX as the flow's final report does, estimate takes them from the placement,
# and none leaves them to the flow's own SPEF.
set kind $::env(FLAT_PARASITICS)
if {$kind eq "extract"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    puts "flat views: FAIL [$block getName] in $::env(FLAT_DB) has no routed wires to extract"
    exit 1
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
  write_spef $::env(FLAT_SPEF)
} elseif {$kind eq "estimate"} {
  foreach lib $::env(FLAT_LIB_FILES) {
    read_liberty $lib
  }
  source $::env(FLAT_LAYER_RC)
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
} elseif {$kind ne "none"} {
  puts "flat views: FAIL unknown FLAT_PARASITICS '$kind'"
  exit 1
}
if {$kind ne "none"} {
  puts "flat views: [$block getName] parasitics ($kind) written to $::env(FLAT_SPEF)"
}
puts "flat views: done"
