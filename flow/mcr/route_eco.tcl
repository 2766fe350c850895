source $::env(TECH_TCL)
source flow/common/vt_share.tcl

# PROCEDURES
# Log the figures of both corners; return hold WNS and TNS per corner
proc eco_timing_summary {label} {
    set hold {}
    foreach name {slow fast} {
        set scene [sta::find_scene $name]
        lappend hold [sta::worst_slack_scene $scene min] [sta::total_negative_slack_scene_cmd $scene min]
        utl::info FLW 871 [format "eco %s %s: setup WNS %s TNS %s, hold WNS %s TNS %s ps" $label $name \
            [sta::format_time [sta::worst_slack_scene $scene max] 1] \
            [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
            [sta::format_time [sta::worst_slack_scene $scene min] 1] \
            [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
    }
    # sta::max_fanout_violation_count crashes on this design, so fanout is left out.
    utl::info FLW 872 [format "eco %s: %d setup and %d hold endpoints failing, %d slew and %d capacitance violations" \
        $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return $hold
}

# Each instance's master, status, orientation and box, and each net's routed wire, opcode by opcode
proc eco_layout_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        dict set snapshot inst [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
            [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set data {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            lappend data [$wire getOpcode $index] [$wire getData $index]
        }
        dict set snapshot wire [$net getName] [join $data]
    }
    return $snapshot
}

# Error unless only masters changed; return the list of {instance old new} swaps
proc eco_layout_compare {before after} {
    set before_insts [dict get $before inst]
    set after_insts [dict get $after inst]
    if {[dict size $before_insts] != [dict size $after_insts]} {
        utl::error FLW 873 "eco: instance count changed from [dict size $before_insts] to [dict size $after_insts]"
    }
    set swaps {}
    set moved 0
    dict for {name old} $before_insts {
        if {![dict exists $after_insts $name]} {
            utl::error FLW 874 "eco: instance $name was removed"
        }
        set new [dict get $after_insts $name]
        if {[lrange $old 1 end] ne [lrange $new 1 end]} {
            utl::warn FLW 875 "eco: instance $name changed from [lrange $old 1 end] to [lrange $new 1 end]"
            incr moved
        }
        if {[lindex $old 0] ne [lindex $new 0]} {
            lappend swaps [list $name [lindex $old 0] [lindex $new 0]]
        }
    }
    if {$moved} {
        utl::error FLW 876 "eco: $moved instances moved or changed size"
    }
    set before_wires [dict get $before wire]
    set after_wires [dict get $after wire]
    if {[dict size $before_wires] != [dict size $after_wires]} {
        utl::error FLW 877 "eco: routed nets changed from [dict size $before_wires] to [dict size $after_wires]"
    }
    dict for {name data} $before_wires {
        if {![dict exists $after_wires $name] || [dict get $after_wires $name] ne $data} {
            utl::error FLW 880 "eco: routed wire of net $name changed"
        }
    }
    return $swaps
}

# ROUTED DATABASE
# extract_parasitics drops the router's patches from the wires, and ORFS writes 6_final.odb after
# this hook, so on top-33 the written layout lost them (38,649 min-area marks on M2 in sign-off).
# The routed database is saved here as it is, and flow/mcr/route_eco_apply.tcl puts the swaps
# of this session on that copy.
orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb

# PARASITICS BEFORE REPAIR
# The platform's extraction rules hold one corner, so the slow and the fast scene read the same
# SPEF, each by read_spef -corner of its own. Read once without -corner, the SPEF reached the slow
# scene only: on top-34's final database that session counted 70 endpoints below zero hold at FF
# (worst -18.5 ps, TNS -158.3 ps) where sign-off, one corner a session, counted 315 (worst
# -16.3 ps, TNS -638.1 ps); read for each scene, it gives sign-off's figures exactly.
proc eco_read_spef {spef} {
    foreach name $::env(CORNERS) {
        log_cmd read_spef -corner $name $spef
    }
}
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_before $::env(OBJECTS_DIR)/6_eco_before.spef
log_cmd write_spef $spef_before
eco_read_spef $spef_before

# TIMING BEFORE REPAIR
set hold_before [eco_timing_summary before]
vt_share_report eco_before
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set layout_before [eco_layout_snapshot]

# SETUP REPAIR BY THRESHOLD VOLTAGE
# Only threshold voltage swaps run: each replaces a master by its twin of the same width, so no
# cell moves and no wire changes. Pin swapping is left out because it would reconnect nets to
# pins that their routed wires do not reach.
# repair_timing is not used: on a routed design it switches to incremental global-route
# parasitics, whose router is not set up in this session and crashes on the first swap
# (GlobalRouter::addDirtyNet). Its own command, rsz::repair_setup, is called with the wrapper's
# arguments instead, which keeps the extracted parasitics on every net; a swap changes only pin
# capacitance, which the timer takes from Liberty. The argument order is that of OpenROAD 26Q2.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set repair_arguments [list [sta::time_ui_sta $setup_margin] 1.0 10000 -1 1 1 1 vt_swap "" 1 1 1 1 1 1 0 0]
log_cmd rsz::repair_setup {*}$repair_arguments

# SLVT CAP
vt_share_enforce $::tech(slvt_cap_pct)
vt_share_check $::tech(slvt_cap_pct) eco

# HOLD REPAIR BY THRESHOLD VOLTAGE
# Cells on the data paths of endpoints that miss hold take their slower twins of the same width
# (hold_eco::vt_swaps), as far as the setup slack through them keeps ECO_HOLD_SETUP_MARGIN_PS; like
# the setup swaps they need no new wire. On top-33's final database, 67 swaps took hold from
# -54.2 to -43.2 ps and the endpoints missing it from 47 to 32, setup unchanged.
source $::env(MCR_DIR)/hold_eco.tcl
set hold_select [expr {[info exists ::env(ECO_HOLD_SELECT_PS)] ? $::env(ECO_HOLD_SELECT_PS) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 10}]
set hold_setup_margin [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN_PS)] ? $::env(ECO_HOLD_SETUP_MARGIN_PS) : 10}]
utl::info FLW 886 "eco: [hold_eco::vt_swaps $hold_select $hold_setup_margin] threshold voltage swaps for hold"

# LAYOUT CHECK
set swaps [eco_layout_compare $layout_before [eco_layout_snapshot]]
set changes [dict create]
foreach swap $swaps {
    lassign $swap name old new
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $old -> old_base from]
        || ![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $new -> new_base to] || $old_base ne $new_base} {
        utl::error FLW 879 "eco: $name changed from $old to $new, which is not a threshold voltage swap"
    }
    dict incr changes "$from to $to"
}
utl::info FLW 878 "eco: [llength $swaps] cells swapped ([join [lmap {key count} $changes {format "%s %d" $key $count}] {, }])"

# PARASITICS AFTER REPAIR
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_after $::env(OBJECTS_DIR)/6_eco_after.spef
log_cmd write_spef $spef_after
eco_read_spef $spef_after

# TIMING AFTER REPAIR
# Faster cells can shorten hold paths, so the database is not written if hold got worse.
set hold_after [eco_timing_summary after]
foreach before $hold_before after $hold_after {
    if {$after < $before - [sta::time_ui_sta 0.5]} {
        utl::error FLW 882 "eco: hold slack fell from [sta::format_time $before 1] to [sta::format_time $after 1] ps"
    }
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# SWAP LIST
set channel [open $::env(RESULTS_DIR)/6_eco_swaps.txt w]
foreach swap $swaps {
    puts $channel [join $swap]
}
close $channel

# HOLD CELLS
# Endpoints whose hold slack at either corner is below ECO_HOLD_SELECT_PS get delay cells in
# front of their pin, enough for ECO_HOLD_MARGIN_PS of hold slack while setup keeps
# ECO_HOLD_SETUP_MARGIN_PS (hold_eco.tcl). They are chosen here on the extracted parasitics and
# put on the routed database, and routed, by route_eco_apply.tcl when ECO_HOLD_ROUTE is 1.
# Top-33 ended the routing stage with 47 endpoints missing hold at FF, by up to 54.2 ps.
unset_dont_use $hold_eco::cells
lassign [hold_eco::choose $hold_select $hold_margin $hold_setup_margin] hold_chosen hold_unmet
set channel [open $::env(RESULTS_DIR)/6_eco_holds.txt w]
# An endpoint that cannot reach the margin keeps the cells that brought it closer.
foreach record [concat $hold_chosen $hold_unmet] {
    if {[llength [lindex $record 1]]} {
        puts $channel [concat [list [lindex $record 0]] [lindex $record 1]]
    }
}
close $channel
foreach record $hold_unmet {
    lassign $record pin kept before after setup
    utl::warn FLW 883 [format "eco: hold at %s stays at %.1f ps (from %.1f) with %s, setup %.1f ps" \
        $pin $after $before [expr {[llength $kept] ? [join $kept] : "no cell"}] $setup]
}
utl::info FLW 884 "eco: [llength $hold_chosen] endpoints get hold cells, [llength $hold_unmet] cannot be mended within the setup margin"
eco_timing_summary hold_cells
# The cells come out of this session again, so that the final report and the netlist it writes
# describe the routed database; route_eco_apply.tcl puts them on that database.
set hold_tries {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_hold_try* [$inst getName]]} {
        lappend hold_tries $inst
    }
}
foreach inst $hold_tries {
    hold_eco::remove $inst
}
utl::info FLW 885 "eco: [llength $hold_tries] hold cells taken out of the report session again"
