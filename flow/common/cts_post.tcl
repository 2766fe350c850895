source $::env(TECH_TCL)
source flow/common/vt_share.tcl

# SRAM CLOCKS
# Each SRAM clock pin joins the register tree below its old net, above no other clock gate, at
# the net that feeds the leaf buffer nearest to the pin. On a leaf net its 25 fF would clock it
# some 40 ps after its registers, which the 50 ps hold of the fakeram inputs turns into buffers.
proc cts_leaf_nets {block root_name} {
    set leaves {}
    set queue [list [$block findNet $root_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc cts_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc cts_driver_distance {net x y} {
    set driver [cts_driver $net]
    if {$driver eq "NULL"} {
        return inf
    }
    set box [[$driver getInst] getBBox]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

set block [ord::get_db_block]
foreach record $::sram_clock_pins {
    lassign $record iterm root_name
    set leaves [cts_leaf_nets $block $root_name]
    if {![llength $leaves]} {
        utl::error FLW 852 "cts_post: no register leaf below $root_name"
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach net $leaves {
        set distance [cts_driver_distance $net $x $y]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set driver [cts_driver $best]
    set parent [[$driver getInst] findITerm A]
    if {$parent ne "NULL" && [$parent getNet] ne "NULL" && [[$parent getNet] getName] ne $root_name} {
        set best [$parent getNet]
    }
    $iterm connect $best
    utl::info FLW 853 "cts_post: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# CTS_REPAIR = none keeps the tree's own timing, so that a new floorplan's clocking can be read
# before any buffer is spent on it.
unset_dont_use $::tech(hold_buffers)
if {![info exists ::env(CTS_REPAIR)] || $::env(CTS_REPAIR) ne "none"} {
    repair_timing_helper
}
detailed_placement
vt_share_enforce $::tech(slvt_cap_pct)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
vt_share_check $::tech(slvt_cap_pct) cts
