# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.
# SIGNOFF_MODE selects func or shift. The implementation flow leaves it unset: it then times the
# functional clock with scan_en free, so that the shift paths from QN to SI get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "mcr_slice.sdc: unknown mode $mode"
}

# CORE_CLK
set period 943
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one typical view for every corner, so their delays take twice the derate.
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
# The clock port loses its driver when the abstract views are written, because write_timing_model
# would add the driver's delay to every arc of the view.
set inputs [all_inputs]
if {[info exists ::env(SLICE_ABSTRACT)] && $::env(SLICE_ABSTRACT)} {
    set inputs [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# PORT BUDGETS
# The top's budget for a slice port is 600 ps in func, and half the 10 ns period in shift. The
# flow repairs input hold against an arrival 20 ps before the budget's 0, because the mean clock
# arrival that the budgets count from moved that much against the first registers between the
# tree and the extracted routed layout.
set budget 600
if {$mode eq "shift"} {
    set budget 5000
}
set early 0
if {$mode eq "flow"} {
    set early -20
}

# Store broadcast, configuration and reset, north edge
set broadcast [get_ports {rst_n slice_id[*] in_valid in_first in_data[*] in_cmd[*] cfg_*}]
set_input_delay {*}$outside -max $budget $broadcast
set_input_delay {*}$outside -min $early $broadcast

# Acknowledgments, south edge
set acknowledgments [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$outside -max $budget $acknowledgments
set_input_delay {*}$outside -min $early $acknowledgments

# Copy flits and their credits, south edge
set_input_delay {*}$outside -max $budget [get_ports out_credit]
set_input_delay {*}$outside -min $early [get_ports out_credit]
set copies [get_ports {out_valid out_flit[*] out_channel[*]}]
set_output_delay {*}$outside -max $budget $copies
set_output_delay {*}$outside -min 0 $copies

# Completions and their credits, south edge
set_input_delay {*}$outside -max $budget [get_ports cpl_credit]
set_input_delay {*}$outside -min $early [get_ports cpl_credit]
set completions [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -max $budget $completions
set_output_delay {*}$outside -min 0 $completions

# Steering credits and status counters, south edge
set returns [get_ports {free_* stat_*}]
set_output_delay {*}$outside -max $budget $returns
set_output_delay {*}$outside -min 0 $returns

# Scan
# The flow, which leaves scan_en free at the functional period, gives it no outside delay: its
# tree must settle within one functional cycle, well inside the 5 ns that shift mode leaves.
set scan_enable_budget $budget
if {$mode eq "flow"} {
    set scan_enable_budget 0
}
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min $early [get_ports scan_en]
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $early [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# In func, scan_out only carries the last QN of each chain, which no functional logic outside
# reads. scan_in keeps its budget instead of a false path: cut, it would leave the first SI pin
# of each chain without a constrained path.
if {$mode eq "func"} {
    set_false_path -to [get_ports {scan_out[*]}]
}
