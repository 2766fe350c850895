# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.
# SIGNOFF_MODE selects func or shift. The implementation flow leaves it unset: it then times the
# functional clocks with scan_en free, so that the shift paths from QN to SI get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "mcr.sdc: unknown mode $mode"
}

set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# CORE_CLK
set core_period 943
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# RING_CLK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one typical view for every corner, so they take twice the derate. They sit
# inside the slices, so at this level the list is empty unless a session loads their Liberty.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_64x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# MODE
# Functional mode holds the scan enable low, shift mode holds it high.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# BOUNDARY CONDITIONS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SLEW
# The slice's timing view gives its input pins no transition limit and a fixed setup time, so
# without a limit of the design's own the slices' inputs took slews of up to 1.4 ns (run top-12).
# 320 ps is the standard cells' own limit.
set_max_transition 320 [current_design]

set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# RESETS
# core_rst_n and ring_rst_n are asynchronous and reach only the clears of their own two-flop reset
# synchronizer. Release is bounded to one core_clk period. Removal is not checked, because the
# synchronizer's second stage resolves a release that lands near the clock edge.
set core_reset_sync [get_cells {u_core_reset.*}]
set ring_reset_sync [get_cells {u_ring_reset.*}]
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
set_max_delay 943 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

# CLOCK DOMAIN CROSSINGS
# ring_clk and core_clk are asynchronous and meet only in the ring node's four-phase handshake.
# Each bit that crosses ends at the first stage of a two-flop synchronizer: the request into the
# core domain, the acknowledge and the core domain's running flag into the ring domain. The
# request's write, address and data, and the response's error and data, are held from before
# their request or acknowledge rises until it falls, and the far side samples them only after
# that signal has passed its synchronizer. Every crossing is bounded to one core_clk period,
# shorter than the two synchronizer stages, so the held words settle before they are used.
# Hold is not checked on any of them: a first stage resolves a change near its edge, and a held
# word does not change while it is sampled.
set ring_synchronizers [get_cells {u_ring_node.u_acknowledge_sync.stage1* u_ring_node.u_core_reset_sync.stage1*}]
set core_synchronizers [get_cells {u_registers.u_request_sync.stage1*}]
set ring_held [get_cells {u_ring_node.request_write* u_ring_node.request_address* u_ring_node.request_data*}]
set core_held [get_cells {u_registers.ring_error* u_registers.ring_response*}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $ring_synchronizers
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_synchronizers
set_false_path -hold -from [get_clocks ring_clk] -to $core_synchronizers
set_max_delay 943 -ignore_clock_latency -from $ring_held -to [get_clocks core_clk]
set_false_path -hold -from $ring_held -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from $core_held -to [get_clocks ring_clk]
set_false_path -hold -from $core_held -to [get_clocks ring_clk]

# PORT BUDGETS
# In shift every port gets half the 10 ns period.
proc budget {func_value} {
  upvar mode mode
  if {$mode eq "shift"} {
    return 5000
  }
  return $func_value
}

# Core store and completion, north edge
set core_inputs [get_ports {core_st_valid core_st_data[*] core_st_cmd[*] core_cpl_ready}]
set core_outputs [get_ports {core_st_ready core_cpl_valid core_cpl_data[*]}]
set_input_delay {*}$core -max [budget 420] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [budget 420] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Router channels and acknowledgments, south edge
set router_inputs [get_ports {rtr_n_credit rtr_e_credit rtr_s_credit rtr_w_credit ack_valid ack_data[*]}]
set router_outputs [get_ports {rtr_*_valid rtr_*_flit[*] ack_credit}]
set_input_delay {*}$core -max [budget 330] $router_inputs
set_input_delay {*}$core -min 0 $router_inputs
set_output_delay {*}$core -max [budget 330] $router_outputs
set_output_delay {*}$core -min 0 $router_outputs

# Register ring, west in and east out
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan, west in and east out
# Chains 0 to 19 are clocked by core_clk and chain 20 by ring_clk.
set core_scan_in [get_ports {scan_in[0:19]}]
set core_scan_out [get_ports {scan_out[0:19]}]
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[20]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[20]}]

# In func, scan_in only reaches SI pins, which scan_en at 0 deselects, and scan_out only carries
# the last QN of each chain, which no functional path reads.
if {$mode eq "func"} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# In the flow the shift budgets would fail setup at the functional period, so the scan ports keep
# only their hold checks there. The sign-off modes hold scan_en constant. In the flow it is timed
# against both clocks for hold alone, because it settles over the dead cycles between shift and
# capture. A scan_en edge launched by one clock is never captured by the other's registers.
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_input_delay {*}$ring -max 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
