# LOCK-UP LATCHES ON SCAN HOPS BETWEEN CLOCK BRANCHES
# Sourced by flow/mcr/cts_post.tcl once the slices hang on the tree. A scan hop whose capturing
# register is clocked much later than its launching register or slice needs a chain of hold
# buffers that the repair at global route could not finish (-12.9 ps on one hop of top-33). A
# latch that is open while the launching clock is low passes the bit half a cycle later instead.
# Arrivals are the rising edge's at the slow corner, with placement parasitics; a slice launches at
# its clock pin plus its own tree delay.

namespace eval lockup {
    variable block [ord::get_db_block]
    variable latch_cell DLLx1_ASAP7_75t_L
    # Capture later than launch by more than this, about two hold buffers' delay at FF, gets a latch
    variable skew_ps 40.0
}

proc lockup::arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return ""
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
}

proc lockup::clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return NULL
}

# The register or slice that drives a scan input, through buffers; returns {inst output_iterm}.
proc lockup::launcher {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            return [list $inst $driver]
        }
        if {![regexp {^(BUF|HB)} [$master getName]]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# The register behind a data pin, through buffers and inverters
proc lockup::data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc lockup::run {} {
    variable block
    variable latch_cell
    variable skew_ps
    set slice_tree [slice_clocks::tree_mean]
    set master [[ord::get_db] findMaster $latch_cell]
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    set hops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set scan_input [$inst findITerm SI]
        set net [$scan_input getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [launcher $net] source output
        if {$source eq "" || $source eq $inst} {
            continue
        }

        # A hop beside the register's own data path, such as a synchronizer's first stage into its
        # second, gets no latch: the latch would be a second load on the first stage, and the
        # data path between the two needs the same hold repair anyway.
        if {[data_source [$inst findITerm D]] eq $source} {
            utl::info FLW 897 "lockup: [$inst getName]/SI left to hold repair, its data comes from [$source getName] too"
            continue
        }
        set source_clock [clock_iterm $source]
        set clock [clock_iterm $inst]
        if {$source_clock eq "NULL" || $clock eq "NULL"} {
            continue
        }
        set launch [arrival $source_clock]
        set capture [arrival $clock]
        if {$launch eq "" || $capture eq ""} {
            continue
        }
        if {[[$source getMaster] isBlock]} {
            set launch [expr {$launch + $slice_tree}]
        }
        if {$capture - $launch > $skew_ps} {
            lappend hops [list $inst $scan_input $output $source_clock [expr {$capture - $launch}]]
        }
    }

    set count 0
    foreach hop $hops {
        lassign $hop inst scan_input output source_clock skew
        # The latch stands beside the launching pin and takes over its net's load.
        lassign [$output getAvgXY] found x y
        set latch [odb::dbInst_create $block $master "lockup_latch_$count"]
        set latched [odb::dbNet_create $block "lockup_net_$count"]
        $latch setLocation [expr {int($x)}] [expr {int($y)}]
        $latch setPlacementStatus PLACED
        set data [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect $latched
        [$latch findITerm D] connect $data
        [$latch findITerm Q] connect $latched
        [$latch findITerm CLK] connect [$source_clock getNet]
        utl::info FLW 895 [format "lockup: %s/SI, capture %.1f ps after launch from %s" \
            [$inst getName] $skew [[$output getInst] getName]]
        incr count
    }
    utl::info FLW 896 "lockup: $count scan hops latched, of [llength $hops] over $skew_ps ps"
    if {$count > 0} {
        detailed_placement
    }
}

lockup::run
