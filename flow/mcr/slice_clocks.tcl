# SLICE CLOCKS ON THE TOP'S TREE, AND THE CLOCK GATES' BALANCE
# Sourced by flow/mcr/cts_post.tcl once the tree builder has built the top's own tree without the
# slices (flow/mcr/cts_pre.tcl). Each slice's registers are clocked at the arrival at its clock pin
# plus the slice's own tree delay; the mean of that delay over the slice's registers and SRAMs at
# the slow corner is read from SLICE_TREE_SLOW (flow/mcr_slice/tree_mean.tcl, on the routed slice).
# Each slice pin is hung on the tree net whose arrival leaves it just early, through a chain of
# clock buffers laid on the straight line from that net's driver to the pin, and the chain is then
# lengthened with small buffers at the pin until the slice's registers meet the mean of the top's
# own registers. The clock gates' groups of registers are then brought towards the same mean: an
# early group gets a small buffer at its gate's clock pin, a late one loses one of the tree
# builder's delay buffers on its own path. Arrivals are the slow corner's, with placement
# parasitics.

namespace eval slice_clocks {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable drive_cell BUFx12_ASAP7_75t_L
    variable trim_cell BUFx4_ASAP7_75t_L
    # Estimate for choosing the tap: delay of one chain stage, and of wire along a chain per um.
    variable stage_ps 40.0
    variable wire_ps_per_um 0.30
    variable segment_um 60.0
    # Registers hung on an earlier tap get buffers twice as close. With 60 um between them, wire
    # was half the chain's delay, which the fast corner does not shrink: one acknowledgment
    # register with 129 ps of clock wire against 61 ps for its neighbours met the window at SS
    # and lay 49 ps late at FF (top-31).
    variable leaf_segment_um 30.0
    # Chains kept off the slices (see hang_at); off unless MCR_CHAIN_AVOID_SLICES is 1.
    variable avoid_slices [expr {[info exists ::env(MCR_CHAIN_AVOID_SLICES)] && $::env(MCR_CHAIN_AVOID_SLICES) == 1}]
    variable counter 0
    # Buffers and nets laid for each slice pin, by instance name
    variable chains [dict create]
}

proc slice_clocks::tree_mean {} {
    set channel [open $::env(SLICE_TREE_SLOW) r]
    set text [read $channel]
    close $channel
    if {![regexp {corner slow sinks \d+ mean (\S+) } $text -> mean]} {
        utl::error FLW 872 "slice_clocks: no slow-corner mean in $::env(SLICE_TREE_SLOW)"
    }
    return $mean
}

# Clock arrival of the rising edge at a pin from the core_clk port, in ps, or "" when it has none.
# The registers take the rising edge. The worst arrival of either edge, used before, was the
# falling edge's on chains of buffers, up to 30 ps later than the rising one at a slice's pin at SS
# (top-34's tree database).
proc slice_clocks::arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    set start [$path start_path]
    if {[get_full_name [$start pin]] ne "core_clk"} {
        return ""
    }
    return [expr {([$path arrival] - [$start arrival]) * 1e12}]
}

proc slice_clocks::center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc slice_clocks::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The free part of the tree: the root net and every net below it through buffers, not through a
# clock gate (a gated net would gate the slice).
proc slice_clocks::tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            # Other slices' chains are no taps: a chain may be taken away again.
            if {[regexp {^BUF} [[$inst getMaster] getName]] && ![string match slice_clk_buf_* [$inst getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc slice_clocks::mean_top_registers {} {
    variable block
    # A full timing update, so that every pin has its arrival
    report_worst_slack -max -digits 1
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [regexp {^ICG} [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK")} {
                set arrival [arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
                if {$arrival ne ""} {
                    set sum [expr {$sum + $arrival}]
                    incr count
                }
                break
            }
        }
    }
    if {$count < 1000} {
        utl::error FLW 873 "slice_clocks: only $count top registers on core_clk"
    }
    return [expr {$sum / $count}]
}

# A new buffer of the given cell at (x, y), its input on net `from`; returns its output net.
proc slice_clocks::add_buffer {owner cell from x y} {
    variable block
    variable db
    variable counter
    variable chains
    incr counter
    set master [$db findMaster $cell]
    # A slice's chain is named as such, so that no other slice taps it; other trims are not.
    set owner_inst [$block findInst $owner]
    set prefix [expr {$owner_inst ne "NULL" && [[$owner_inst getMaster] isBlock] ? "slice_clk" : "clk_trim"}]
    set inst [odb::dbInst_create $block $master "${prefix}_buf_$counter"]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${prefix}_net_$counter"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    dict lappend chains $owner [list $inst $net]
    return $net
}

# Take a slice pin's chain away again.
proc slice_clocks::unhang {iterm} {
    variable chains
    set owner [[$iterm getInst] getName]
    $iterm disconnect
    if {[dict exists $chains $owner]} {
        foreach record [dict get $chains $owner] {
            lassign $record inst net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        dict unset chains $owner
    }
}

# CHAIN PATHS
# A path is a flat list of corner points {x0 y0 x1 y1 ...} in database units, axis-parallel.
proc slice_clocks::slice_boxes {} {
    variable block
    variable boxes
    if {![info exists boxes]} {
        set boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc slice_clocks::inside_slice {x y} {
    foreach box [slice_boxes] {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# Length of the path that runs over a slice.
proc slice_clocks::over_slices {path} {
    set total 0
    foreach {xa ya} [lrange $path 0 end-2] {xb yb} [lrange $path 2 end] {
        if {$xb eq ""} {
            break
        }
        foreach box [slice_boxes] {
            lassign $box x1 y1 x2 y2
            if {$ya == $yb && $ya > $y1 && $ya < $y2} {
                set lo [expr {max(min($xa, $xb), $x1)}]
                set hi [expr {min(max($xa, $xb), $x2)}]
            } elseif {$xa == $xb && $xa > $x1 && $xa < $x2} {
                set lo [expr {max(min($ya, $yb), $y1)}]
                set hi [expr {min(max($ya, $yb), $y2)}]
            } else {
                continue
            }
            if {$hi > $lo} {
                set total [expr {$total + $hi - $lo}]
            }
        }
    }
    return $total
}

proc slice_clocks::point_along {path along} {
    foreach {xa ya} [lrange $path 0 end-2] {xb yb} [lrange $path 2 end] {
        if {$xb eq ""} {
            break
        }
        set seg [expr {abs($xb - $xa) + abs($yb - $ya)}]
        if {$along <= $seg} {
            set f [expr {$seg > 0 ? $along / double($seg) : 0.0}]
            return [list [expr {$xa + ($xb - $xa) * $f}] [expr {$ya + ($yb - $ya) * $f}]]
        }
        set along [expr {$along - $seg}]
    }
    return [lrange $path end-1 end]
}

# The nearest distance along the path to `along` whose point is not over a slice.
proc slice_clocks::outside_along {path along length} {
    variable block
    set step [$block getDbUnitsPerMicron]
    for {set k 0} {$k * $step <= $length} {incr k} {
        foreach candidate [list [expr {$along - $k * $step}] [expr {$along + $k * $step}]] {
            if {$candidate < 0 || $candidate > $length} {
                continue
            }
            lassign [point_along $path $candidate] x y
            if {![inside_slice $x $y]} {
                return $candidate
            }
        }
    }
    return $along
}

# Hang one slice pin: choose the tap and lay the chain.
proc slice_clocks::hang {iterm root target} {
    lassign [center [$iterm getBBox]] px py
    return [hang_at [list $iterm] $px $py [[$iterm getInst] getName] $root $target "" $slice_clocks::segment_um]
}

# Hang clock pins at (px, py) on the free tree below root: choose the tap and lay the chain, one
# buffer every `segment_um`. A net named in `own` (the pins' present net) is no tap.
proc slice_clocks::hang_at {iterms px py owner root target own segment_um} {
    variable block
    variable stage_ps
    variable wire_ps_per_um
    set dbu [$block getDbUnitsPerMicron]
    set best ""
    set best_estimate -inf
    set earliest ""
    foreach net [tree_nets $root] {
        if {[$net getName] eq $own} {
            continue
        }
        set driver [driver $net]
        if {$driver eq "NULL"} {
            # The root net, driven by the port
            set bterm [lindex [$net getBTerms] 0]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lassign [center $box] qx qy
            set start 0.0
        } else {
            lassign [center [[$driver getInst] getBBox]] qx qy
            set start [arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
            if {$start eq ""} {
                continue
            }
        }
        set distance [expr {(abs($qx - $px) + abs($qy - $py)) / double($dbu)}]
        set stages [expr {max(1, int(ceil($distance / $segment_um)))}]
        set estimate [expr {$start + $stages * $stage_ps + $distance * $wire_ps_per_um}]
        if {$estimate <= $target && $estimate > $best_estimate} {
            set best [list $net $qx $qy $stages $distance]
            set best_estimate $estimate
        }
        if {$earliest eq "" || $estimate < [lindex $earliest 0]} {
            set earliest [list $estimate $net $qx $qy $stages $distance]
        }
    }
    # With no tap early enough, the earliest one; the slice then stays late, and the log says so.
    set fallback 0
    if {$best eq ""} {
        set best [lrange $earliest 1 end]
        set best_estimate [lindex $earliest 0]
        set fallback 1
    }
    lassign $best net qx qy stages distance
    # The chain runs first along x, then along y, one buffer per segment, the first beside the
    # tap's driver, so that the tapped net gains only a pin and a short wire. With
    # MCR_CHAIN_AVOID_SLICES at 1 the chain takes whichever of the two L-shaped paths runs less over
    # the slices, and a buffer that would stand over a slice moves along the path to the nearest
    # point outside it: legalisation had moved such buffers to the slice's edges and left hops of
    # up to 114 um, slower after routing than their estimate (top-34, runs/top-34.rst).
    set path [list $qx $qy $px $qy $px $py]
    if {$slice_clocks::avoid_slices} {
        set other [list $qx $qy $qx $py $px $py]
        if {[over_slices $other] < [over_slices $path]} {
            set path $other
        }
    }
    set length [expr {abs($qx - $px) + abs($qy - $py)}]
    set from $net
    for {set i 1} {$i <= $stages} {incr i} {
        set along [expr {$length * ($i - 1) / double($stages)}]
        if {$slice_clocks::avoid_slices} {
            lassign [point_along $path [outside_along $path $along $length]] x y
        } else {
            # As laid before the option, to the last database unit
            set dx [expr {abs($px - $qx)}]
            if {$along <= $dx} {
                set x [expr {$qx + ($px > $qx ? $along : -$along)}]
                set y $qy
            } else {
                set x $px
                set y [expr {$qy + ($py > $qy ? ($along - $dx) : -($along - $dx))}]
            }
        }
        set from [add_buffer $owner $slice_clocks::drive_cell $from $x $y]
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $from
    }
    utl::info FLW 875 [format "slice_clocks: %s on %s, %.0f um, %d buffers, estimate %.1f ps against %.1f ps" \
        $owner [$net getName] $distance $stages $best_estimate $target]
    return $fallback
}

# Lengthen a slice's chain by one small buffer at its pin.
proc slice_clocks::trim {iterm} {
    set net [$iterm getNet]
    lassign [center [$iterm getBBox]] px py
    $iterm disconnect
    set new [add_buffer [[$iterm getInst] getName] $slice_clocks::trim_cell $net $px $py]
    $iterm connect $new
}

# The register clock pins below each clock gate on core_clk, by the gate's name.
proc slice_clocks::gate_groups {} {
    variable block
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^ICG} [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [get_pins "[$inst getName]/CLK"]
        if {[arrival $clock_pin] eq ""} {
            continue
        }
        set pins {}
        set queue [list [[$inst findITerm GCLK] getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set sink [$iterm getInst]
                set master [$sink getMaster]
                if {[regexp {^BUF} [$master getName]]} {
                    # The tree builder's dummy loads drive nothing
                    set output [$sink getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                } elseif {[$master isSequential]} {
                    lappend pins [get_pins "[$sink getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
        if {[llength $pins]} {
            dict set groups [$inst getName] $pins
        }
    }
    return $groups
}

proc slice_clocks::sta_pins {iterms} {
    return [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
}

proc slice_clocks::mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Take out one delay buffer of the tree builder's on the path that feeds this pin alone: walk up
# while each net has this path as its only load, and bypass the first delay buffer met.
proc slice_clocks::bypass {iterm} {
    set net [$iterm getNet]
    while {1} {
        set loads [lsearch -all -inline -not [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : ""}}] ""]
        if {[llength $loads] != 1} {
            return 0
        }
        set driver [driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return 0
        }
        set input_net [[$inst findITerm A] getNet]
        if {[string match delaybuf_* [$inst getName]]} {
            set load [lindex $loads 0]
            $load disconnect
            [$inst findITerm A] disconnect
            $driver disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            $load connect $input_net
            return 1
        }
        set net $input_net
    }
}

# The free registers' clock pins (database pins), by the tree net that clocks them (other loads on
# the net aside).
proc slice_clocks::free_leaves {root} {
    set leaves [dict create]
    foreach net [tree_nets $root] {
        if {[driver $net] eq "NULL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master isSequential] && ![regexp {^ICG} [$master getName]]} {
                lappend pins $iterm
            }
        }
        if {[llength $pins]} {
            dict set leaves [$net getName] $pins
        }
    }
    return $leaves
}

# The registers' database pins, and their centre.
proc slice_clocks::register_iterms {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [center [$iterm getBBox]] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set count [llength $iterms]
    return [list $iterms [expr {$x / $count}] [expr {$y / $count}]]
}

# Delay the registers of one tree net by a small buffer of their own, at their centre.
proc slice_clocks::trim_registers {net_name pins} {
    variable block
    set net [$block findNet $net_name]
    lassign [register_iterms $pins] iterms x y
    set new [add_buffer $net_name $slice_clocks::trim_cell $net $x $y]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new
    }
}

# Take out the first of the tree builder's delay buffers above a pin whose output feeds one load,
# however many loads the nets below it have: it advances everything below it.
proc slice_clocks::bypass_shared {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return 0
        }
        set input_net [[$inst findITerm A] getNet]
        set loads [lsearch -all -inline -not [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : ""}}] ""]
        if {[string match delaybuf_* [$inst getName]] && [llength $loads] == 1} {
            set load [lindex $loads 0]
            $load disconnect
            [$inst findITerm A] disconnect
            $driver disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            $load connect $input_net
            return 1
        }
        set net $input_net
    }
}

proc slice_clocks::run {pins} {
    variable block
    set tree_mean [tree_mean]
    set root [$block findNet [lindex $pins 0 1]]
    set gates [gate_groups]

    # THE TOP'S OWN REGISTERS, up to eight rounds, against the mean of all of them, which every
    # change moves. A clock gate's registers more than 14 ps early (half a small buffer) get a
    # small buffer at the gate's clock pin; more than 20 ps late, one of the tree builder's delay
    # buffers on the gate's own path is taken out. While the free registers' mean is more than
    # 20 ps late, one of the delay buffers above their whole tree goes; otherwise the registers of
    # a tree net that are more than 14 ps early get a small buffer of their own, and those more
    # than 20 ps late a chain from an earlier tap.
    for {set round 1} {$round <= 8} {incr round} {
        estimate_parasitics -placement
        set top_mean [mean_top_registers]
        set trimmed 0
        set bypassed 0
        foreach gate [dict keys $gates] {
            set early [expr {$top_mean - [mean_arrival [dict get $gates $gate]]}]
            set iterm [[$block findInst $gate] findITerm CLK]
            if {$early > 14.0} {
                trim $iterm
                incr trimmed
            } elseif {$early < -20.0 && [bypass $iterm]} {
                incr bypassed
            }
        }
        set leaves [free_leaves $root]
        set all {}
        foreach leaf [dict keys $leaves] {
            lappend all {*}[dict get $leaves $leaf]
        }
        set free_mean [mean_arrival [sta_pins $all]]
        set leaf_trims 0
        set leaf_hangs 0
        set advanced 0
        if {$top_mean - $free_mean < -20.0} {
            set first [$block findNet [lindex [dict keys $leaves] 0]]
            set advanced [bypass_shared [[[driver $first] getInst] findITerm A]]
        } else {
            foreach leaf [dict keys $leaves] {
                set early [expr {$top_mean - [mean_arrival [sta_pins [dict get $leaves $leaf]]]}]
                if {$early > 14.0} {
                    trim_registers $leaf [dict get $leaves $leaf]
                    incr leaf_trims
                } elseif {$early < -20.0} {
                    lassign [register_iterms [dict get $leaves $leaf]] iterms x y
                    hang_at $iterms $x $y $leaf $root $top_mean $leaf $slice_clocks::leaf_segment_um
                    incr leaf_hangs
                }
            }
        }
        utl::info FLW 879 [format "slice_clocks: round %d, top mean %.1f ps: %d clock gates delayed by a buffer, %d advanced by one; %d free registers at %.1f ps, %d delay buffers above them taken out, %d tree nets' registers delayed by a buffer, %d hung earlier" \
            $round $top_mean $trimmed $bypassed [llength $all] $free_mean $advanced $leaf_trims $leaf_hangs]
        if {$trimmed + $bypassed + $advanced + $leaf_trims + $leaf_hangs == 0} {
            break
        }
        detailed_placement
    }

    # THE SLICES, hung 25 ps early of their target, so that small buffers at the pin close the
    # rest. In up to six rounds a slice more than 10 ps early gets one more; one more than 15 ps
    # late is hung once more, its target lowered by its lateness and the same 25 ps. A slice made
    # late by its last small buffer stays so: the step is about 20 ps.
    estimate_parasitics -placement
    set top_mean [mean_top_registers]
    set target [expr {$top_mean - $tree_mean}]
    utl::info FLW 876 [format "slice_clocks: top registers' mean %.1f ps, slice tree %.1f ps, pin target %.1f ps" \
        $top_mean $tree_mean $target]
    foreach record $pins {
        lassign $record iterm root_name
        hang $iterm [$block findNet $root_name] [expr {$target - 25.0}]
    }
    detailed_placement
    set rehung [dict create]
    set trimmed_slices [dict create]
    for {set round 1} {$round <= 6} {incr round} {
        estimate_parasitics -placement
        set top_mean [mean_top_registers]
        set target [expr {$top_mean - $tree_mean}]
        set changed 0
        foreach record $pins {
            lassign $record iterm root_name
            set name [[$iterm getInst] getName]
            set arrival [arrival [get_pins "$name/[[$iterm getMTerm] getName]"]]
            set early [expr {$target - $arrival}]
            utl::info FLW 877 [format "slice_clocks: round %d %s pin %.1f ps, %+.1f ps early of %.1f ps" \
                $round $name $arrival $early $target]
            if {$early < -15.0 && ![dict exists $rehung $name] && ![dict exists $trimmed_slices $name]} {
                dict set rehung $name 1
                unhang $iterm
                hang $iterm [$block findNet $root_name] [expr {$target + $early - 25.0}]
                incr changed
            } elseif {$early > 10.0} {
                trim $iterm
                dict set trimmed_slices $name 1
                incr changed
            }
        }
        if {!$changed} {
            break
        }
        detailed_placement
    }

    estimate_parasitics -placement
    set top_mean [mean_top_registers]
    set sum 0.0
    foreach record $pins {
        set iterm [lindex $record 0]
        set arrival [arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set sum [expr {$sum + $arrival + $tree_mean}]
    }
    set slices_mean [expr {$sum / [llength $pins]}]
    set means [lmap gate [dict keys $gates] {mean_arrival [dict get $gates $gate]}]
    utl::info FLW 878 [format "slice_clocks: slow corner, top registers %.1f ps, slices' registers %.1f ps, balance %+.1f ps; clock gates' groups %.1f to %.1f ps" \
        $top_mean $slices_mean [expr {$slices_mean - $top_mean}] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

slice_clocks::run $::slice_clock_pins
