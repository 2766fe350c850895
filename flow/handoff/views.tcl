set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "handoff: $::env(HANDOFF_DB) holds [$block getName], not $design"
}

# NETLISTS
# The timing netlist leaves out cells without a signal pin (taps, fill, decaps), as the flow's
# own final netlist does. The netlist with power pins keeps every instance, for LVS.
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
write_verilog -remove_cells $physical_only $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v

# PARASITICS
# One extraction corner, as in the flow's final report: the kit's rules file has one model.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "handoff: $::env(HANDOFF_DB) has no routed wires to extract"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $out/$design.spef

# ABSTRACT
source [file dirname [info script]]/abstract.tcl
puts "handoff: $design views written to $out"
