# Chains the scan flops by location after global placement. SCAN_CHAINS lists a clock port, a scan
# input and a scan output for each chain. The flops of one clock split into horizontal bands, one a
# chain, and each band is walked in columns from west to east, up one column and down the next.
# SDFHx* has only QN, so every hop inverts the shifted bit; the chain order goes to scan_chains.txt.

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port behind a register's clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Register behind a data pin, through buffers and inverters only
proc scan_data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            return $inst
        } else {
            return NULL
        }
    }
    return NULL
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of one band: columns from west to east, alternately up and down
proc scan_band_order {insts column_width} {
    set keyed {}
    foreach inst $insts {
        lassign [scan_center $inst] x y
        set column [expr {$x / $column_width}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along [$inst getName] $inst]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap item $sorted { lindex $item 3 }]
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 811 "scan_stitch: no port $name"
    }
    return $bterm
}

# A buffer beside the port, so that the port has a driver or load of its own and the first
# SI gets a stage of delay against the early input hold budget.
proc scan_port_buffer_inst {block port_name port} {
    set master [[ord::get_db] findMaster $::tech(port_buffer)]
    set inst [odb::dbInst_create $block $master [string map {[ _ ] ""} $port_name]_buffer]
    set box [[lindex [$port getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

proc scan_port_buffer {block input_net net_name port_name port} {
    set inst [scan_port_buffer_inst $block $port_name $port]
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

proc scan_stitch {chains report_file} {
    set block [ord::get_db_block]
    set column_width [$block micronsToDbu 10.0]

    # FLOPS BY CLOCK
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match SDFH* [$master getName]]} {
            continue
        }
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            utl::error FLW 812 "scan_stitch: [$inst getName]/SI is already connected"
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        if {$root eq ""} {
            utl::error FLW 813 "scan_stitch: no clock port found behind [$inst getName]"
        }
        dict lappend flops $root $inst
    }

    set chains_of {}
    foreach {clock scan_in scan_out} $chains {
        dict lappend chains_of $clock [list $scan_in $scan_out]
    }
    foreach clock [dict keys $flops] {
        if {![dict exists $chains_of $clock]} {
            utl::error FLW 814 "scan_stitch: flops on clock $clock but no chain for it"
        }
    }

    # FIRST STAGES OF SYNCHRONIZERS
    # A flop whose data comes straight from a flop on another clock must not end a chain,
    # because scan_out would then follow an asynchronous capture.
    set first_stage {}
    dict for {clock insts} $flops {
        foreach inst $insts {
            set source [scan_data_source [$inst findITerm D]]
            if {$source eq "NULL"} {
                continue
            }
            set source_clock [scan_clock_root [$source findITerm CLK]]
            if {$source_clock ne "" && $source_clock ne $clock} {
                dict set first_stage [$inst getName] 1
            }
        }
    }

    # SECOND STAGES
    # A first stage's own second stage follows it in the chain, and the two take one place in
    # the bands' order, so that the first stage's scan hop is a short one into the register that
    # its data already reaches. Otherwise the hop can go to a register on a later branch of the
    # tree, and the lock-up latch put on such a hop (flow/mcr/lockup.tcl) is a second capture of
    # the crossing (top-40's request synchronizer).
    set second_stages {}
    set follows_first {}
    dict for {clock insts} $flops {
        foreach inst $insts {
            set source [scan_data_source [$inst findITerm D]]
            if {$source ne "NULL" && [dict exists $first_stage [$source getName]]
                && [scan_clock_root [$source findITerm CLK]] eq $clock} {
                dict lappend second_stages [$source getName] $inst
                dict set follows_first [$inst getName] 1
            }
        }
    }

    set report [open $report_file w]
    dict for {clock ports} $chains_of {
        if {![dict exists $flops $clock]} {
            utl::error FLW 815 "scan_stitch: chain on clock $clock, which clocks no scan flop"
        }

        # BANDS
        set by_height {}
        foreach inst [dict get $flops $clock] {
            if {[dict exists $follows_first [$inst getName]]} {
                continue
            }
            lassign [scan_center $inst] x y
            lappend by_height [list $y [$inst getName] $inst]
        }
        set by_height [lmap item [lsort -integer -index 0 $by_height] { lindex $item 2 }]
        set count [llength $by_height]
        set chain_count [llength $ports]
        set start 0
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set end [expr {($count * ($chain + 1)) / $chain_count}]
            set band [lrange $by_height $start [expr {$end - 1}]]
            set start $end
            set order [scan_band_order $band $column_width]

            # With SCAN_ORDER_BY_GATE, flops behind one clock gate follow each other in the band's
            # order, because a gate's branch of the top's tree was clocked up to 200 ps apart from
            # the others (run top-5), and every step between branches then needs hold buffers.
            if {[info exists ::env(SCAN_ORDER_BY_GATE)] && $::env(SCAN_ORDER_BY_GATE)} {
                set groups {}
                foreach inst $order {
                    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
                }
                set order [concat {*}[dict values $groups]]
            }
            if {[dict size $second_stages]} {
                set paired {}
                foreach inst $order {
                    lappend paired $inst
                    if {[dict exists $second_stages [$inst getName]]} {
                        lappend paired {*}[dict get $second_stages [$inst getName]]
                    }
                }
                set order $paired
            }

            set last [expr {[llength $order] - 1}]
            for {set index $last} {$index > 0 && [dict exists $first_stage [[lindex $order $index] getName]]} {incr index -1} {}
            if {$index != $last} {
                set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]]
            }
            if {[dict exists $first_stage [[lindex $order end] getName]]} {
                utl::error FLW 816 "scan_stitch: every flop of a chain on $clock is a synchronizer's first stage"
            }

            # STITCH
            lassign [lindex $ports $chain] scan_in scan_out
            set input_port [scan_port_net $block $scan_in]
            set input_net [$input_port getNet]
            if {$input_net eq "NULL"} {
                set input_net [odb::dbNet_create $block $scan_in]
                $input_port connect $input_net
            }
            set previous [scan_port_buffer $block $input_net [string map {[ _ ] ""} $scan_in]_buffered $scan_in $input_port]
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
            }

            # scan_out was tied low in the RTL; the last QN now drives it through a buffer.
            set output_port [scan_port_net $block $scan_out]
            set old_net [$output_port getNet]
            $output_port disconnect
            set output_net [odb::dbNet_create $block [string map {[ _ ] ""} $scan_out]_buffered]
            $output_port connect $output_net
            set buffer [scan_port_buffer_inst $block $scan_out $output_port]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $output_net
            if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
                set loads 0
                set ties {}
                foreach iterm [$old_net getITerms] {
                    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                        lappend ties [$iterm getInst]
                    } else {
                        incr loads
                    }
                }
                if {$loads == 0} {
                    foreach tie $ties {
                        odb::dbInst_destroy $tie
                    }
                    odb::dbNet_destroy $old_net
                }
            }

            puts $report "chain $scan_in $scan_out $clock [llength $order]"
            foreach inst $order {
                puts $report "  [$inst getName]"
            }
            utl::info FLW 817 "scan_stitch: $scan_in to $scan_out on $clock, [llength $order] flops"
        }
    }
    close $report
}

# STITCH BY LOCATION
source $::env(TECH_TCL)
scan_stitch $::env(SCAN_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt
