source $::env(TECH_TCL)
source flow/common/vt_share.tcl

# MACRO CLOCKS
# Each SRAM clock pin joins the register tree below its old net, above no other clock gate, at
# the net that feeds the leaf buffer nearest to the pin. On a leaf net its 25 fF would clock it
# some 40 ps after its registers, which the 50 ps hold of the fakeram inputs turns into buffers.
# A hardened block has its own tree, whose insertion delay its Liberty view gives as clock tree
# paths. Its pin joins the tree net whose arrival lies closest to the registers' mean arrival less
# that insertion, so that the block's registers are clocked with the top's.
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

proc cts_tree_nets {block root_name} {
    set nets {}
    set queue [list [$block findNet $root_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Latest arrival at a pin, in ps, over the loaded corners
proc cts_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $pin_name]
    }
    if {![llength $pin]} {
        utl::error FLW 854 "cts_post: no pin $pin_name"
    }
    set vertex [lindex [[lindex $pin 0] vertices] 0]
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path eq "NULL"} {
        utl::error FLW 855 "cts_post: no clock arrives at $pin_name"
    }
    return [expr {[$path arrival] / 1e-12}]
}

proc cts_net_arrival {net} {
    set driver [cts_driver $net]
    if {$driver ne "NULL"} {
        return [cts_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        return [cts_arrival [$bterm getName]]
    }
    utl::error FLW 856 "cts_post: [$net getName] has no driver"
}

# Mean of the clock tree path delays (min and max, rise and fall) of a macro's Liberty view,
# from the first listed view that has the cell, or 0 for a macro without a tree
proc cts_insertion_ps {master_name} {
    foreach file $::env(ADDITIONAL_LIBS) {
        set channel [open $file r]
        set text [read $channel]
        close $channel
        set start [string first "cell (\"$master_name\")" $text]
        if {$start < 0} {
            set start [string first "cell ($master_name)" $text]
        }
        if {$start < 0} {
            continue
        }
        set values {}
        set values [regexp -all -inline -start $start \
            {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
        set delays {}
        foreach {match rise fall} $values {
            lappend delays $rise $fall
        }
        if {![llength $delays]} {
            return 0.0
        }
        return [expr {[tcl::mathop::+ {*}$delays] / double([llength $delays])}]
    }
    return 0.0
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach record $::sram_clock_pins {
    lassign $record iterm root_name
    set leaves [cts_leaf_nets $block $root_name]
    if {![llength $leaves]} {
        utl::error FLW 852 "cts_post: no register leaf below $root_name"
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set master_name [[[$iterm getInst] getMaster] getName]
    set insertion [cts_insertion_ps $master_name]

    if {$insertion > 0} {
        set sinks {}
        foreach net $leaves {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && [regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
                    lappend sinks [cts_arrival [[$sink getInst] getName]/[[$sink getMTerm] getName]]
                }
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$sinks] / double([llength $sinks])}]
        set target [expr {$mean - $insertion}]
        set dbu [$block getDbUnitsPerMicron]
        set best ""
        set best_cost inf
        foreach net [cts_tree_nets $block $root_name] {
            set arrival [cts_net_arrival $net]
            set distance [expr {[cts_driver_distance $net $x $y] / double($dbu)}]
            if {$distance eq "inf"} {
                set distance 0.0
            }
            # about 0.2 ps for each um of stub to the pin
            set cost [expr {abs($arrival + 0.2 * $distance - $target)}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
                set best_arrival $arrival
            }
        }
        $iterm connect $best
        utl::info FLW 857 [format "cts_post: %s/%s on %s, arriving at %.1f ps for a target of %.1f (registers %.1f, insertion %.1f)" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_arrival $target $mean $insertion]
        continue
    }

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
unset_dont_use $::tech(hold_buffers)
repair_timing_helper
detailed_placement
vt_share_enforce $::tech(slvt_cap_pct)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
vt_share_check $::tech(slvt_cap_pct) cts
