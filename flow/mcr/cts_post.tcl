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
        # With MCR_CTS_REPAIR_MIN_UM, only signal nets whose pins span at least that many um
        # (half perimeter) may take buffers in this repair: the shorter ones are held with the
        # database's do-not-touch flag while it runs.
        set held {}
        if {[info exists ::env(MCR_CTS_REPAIR_MIN_UM)] && $::env(MCR_CTS_REPAIR_MIN_UM) ne ""} {
            set block [ord::get_db_block]
            set limit [expr {$::env(MCR_CTS_REPAIR_MIN_UM) * [$block getDbUnitsPerMicron]}]
            foreach net [$block getNets] {
                if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
                    continue
                }
                set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
                foreach iterm [$net getITerms] {
                    set box [[$iterm getInst] getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
                    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set x0 [expr {min($x0, [$box xMin])}]; set x1 [expr {max($x1, [$box xMax])}]
                    set y0 [expr {min($y0, [$box yMin])}]; set y1 [expr {max($y1, [$box yMax])}]
                }
                if {$x1 < $x0 || ($x1 - $x0) + ($y1 - $y0) < $limit} {
                    $net setDoNotTouch 1
                    lappend held $net
                }
            }
            utl::info FLW 914 "cts_post: [llength $held] signal nets under $::env(MCR_CTS_REPAIR_MIN_UM) um held during the repair"
        }
        mcr_wire_caps $scale
        estimate_parasitics -placement
        utl::info FLW 912 "cts_post: signal wire capacitance times $scale: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
        log_cmd repair_design -slew_margin $::env(MCR_GRT_SLEW_MARGIN) -verbose
        foreach net $held {
            $net setDoNotTouch 0
        }
        mcr_wire_caps 1.0
        estimate_parasitics -placement
        utl::info FLW 913 "cts_post: fitted wire values again: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
        uplevel 1 [list ::mcr_cts_repair_timing_helper {*}$args]
    }
}
source flow/common/cts_post.tcl
