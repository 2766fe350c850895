# The flow's layer RC with every wire capacitance halved. It starts from the flow's file each
# time, so sourcing it again gives the same values.
source flow/common/layer_rc.tcl

# set_layer_rc without -resistance sets the layer's resistance to zero, so both are given.
set scene [sta::cmd_scene]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set resistance [est::layer_resistance $layer $scene]
  set capacitance [est::layer_capacitance $layer $scene]
  if {$capacitance > 0} {
    set_layer_rc -layer [$layer getName] -resistance [expr {$resistance * 1e-9}] \
      -capacitance [expr {$capacitance * 1e9 / 2}]
  }
}
set_wire_rc -signal -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
  -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e9 / 2}]
set_wire_rc -clock -resistance [expr {[est::wire_clk_resistance $scene] * 1e-9}] \
  -capacitance [expr {[est::wire_clk_capacitance $scene] * 1e9 / 2}]
