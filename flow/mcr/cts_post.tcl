# TOP CLOCK TREE, AFTER THE TREE BUILDER
# The slices go back on the tree at the arrival their own tree asks for, the ring clock's leaves
# are split into local groups, scan hops between distant clock branches get a lock-up latch,
# registers on trunk nets move below a clock buffer of their own (clock_leaves.tcl), and then the
# common hook repairs timing as at the slice.
source flow/mcr/slice_clocks.tcl
source flow/mcr/ring_clocks.tcl
source flow/mcr/lockup.tcl
source flow/mcr/clock_leaves.tcl

# SLEW REPAIR WITH WIRE CAPACITANCE TO SPARE
# Routed long wires in buses and crowded channels came out with up to twice the capacitance of
# their estimate (top-34's net23856: 17 fF estimated, 34.7 fF extracted), and top-37 kept 184 slew
# pins over 320 ps at SS after routing, where its global-route repair had left none over 240 ps.
# With MCR_CTS_REPAIR_CAP_SCALE (flow/mcr/config.mk), before the tree stage's timing repair, a
# repair_design sees the placement estimate's signal wire capacitance times that factor, which
# weighs long nets and leaves short ones, whose slew is their driver's and pins', almost as they
# were; it keeps MCR_GRT_SLEW_MARGIN percent under the limit, as the global-route repair does.
# The fitted values come back for timing repair and every later figure. Top-38 first ran this
# repair at global route instead (global-route parasitics): it had checked 19,000 of some 59,000
# drivers after 12 minutes, on course for an hour and a half, and was not kept.
proc mcr_wire_caps {scale} {
    set channel [open $::env(LAYER_PARASITICS_FILE) r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_wire_rc -signal -h_resistance (\S+) -h_capacitance (\S+) -v_resistance (\S+) -v_capacitance (\S+)\s*$} \
        $text -> hr hc vr vc]} {
        utl::error FLW 911 "cts_post: no signal set_wire_rc in $::env(LAYER_PARASITICS_FILE)"
    }
    set_wire_rc -signal -h_resistance $hr -h_capacitance [expr {$hc * $scale}] \
        -v_resistance $vr -v_capacitance [expr {$vc * $scale}]
}
if {[info exists ::env(MCR_CTS_REPAIR_CAP_SCALE)] && $::env(MCR_CTS_REPAIR_CAP_SCALE) ne ""
    && [info commands ::mcr_cts_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::mcr_cts_repair_timing_helper
    proc ::repair_timing_helper {args} {
        set scale $::env(MCR_CTS_REPAIR_CAP_SCALE)
        mcr_wire_caps $scale
        estimate_parasitics -placement
        utl::info FLW 912 "cts_post: signal wire capacitance times $scale: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
        log_cmd repair_design -slew_margin $::env(MCR_GRT_SLEW_MARGIN) -verbose
        mcr_wire_caps 1.0
        estimate_parasitics -placement
        utl::info FLW 913 "cts_post: fitted wire values again: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
        uplevel 1 [list ::mcr_cts_repair_timing_helper {*}$args]
    }
}
source flow/common/cts_post.tcl
