# RING CLOCK LEAVES
# Sourced by flow/mcr/cts_post.tcl after the tree builder. The ring node's registers stand along
# the north band wherever their ports and the slices' pins pull them (x = 1 to 500 um), and the
# tree builder's sink clusters span up to 215 um there. On top-33 the routed leaf nets gave 78
# register clock pins a slew of 61 to 130 ps at TT (sign-off's limit is 60 ps), all of them on
# ring_clk leaves or on the long-wire buffers that the tree's repair put into them.
# Every ring_clk leaf net is therefore split into local groups: its registers, sorted along x,
# are cut into groups no wider than RING_LEAF_SPAN_UM and no larger than RING_LEAF_FANOUT, and
# each group gets a clock buffer of its own at its centre. Every ring register then sits one
# buffer below its old leaf, so the ring tree keeps one level count throughout.
namespace eval ring_clocks {
    variable span_um 30.0
    variable fanout 16
    variable cell BUFx4_ASAP7_75t_L
    variable counter 0
}
if {[info exists ::env(RING_LEAF_SPAN_UM)]} {
    set ring_clocks::span_um $::env(RING_LEAF_SPAN_UM)
}

# The nets below the root through buffers and inverters that clock at least one register.
proc ring_clocks::leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[$master isSequential]} {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc ring_clocks::register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc ring_clocks::split {net} {
    variable span_um
    variable fanout
    variable cell
    variable counter
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set entries {}
    foreach iterm [register_sinks $net] {
        set box [[$iterm getInst] getBBox]
        lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {![llength $entries]} {
        return 0
    }
    set groups {}
    set group {}
    set start 0
    foreach entry [lsort -integer -index 0 $entries] {
        set x [lindex $entry 0]
        if {[llength $group] && ($x - $start > $span_um * $dbu || [llength $group] >= $fanout)} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} {
            set start $x
        }
        lappend group $entry
    }
    lappend groups $group
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 895 "ring_clocks: no master $cell"
    }
    foreach group $groups {
        set sx 0
        set sy 0
        foreach entry $group {
            incr sx [lindex $entry 0]
            incr sy [lindex $entry 1]
        }
        set count [llength $group]
        incr counter
        set inst [odb::dbInst_create $block $master "ring_leaf_buf_$counter"]
        $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
        $inst setPlacementStatus PLACED
        set new [odb::dbNet_create $block "ring_leaf_net_$counter"]
        $new setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $new
        foreach entry $group {
            set iterm [lindex $entry 2]
            $iterm disconnect
            $iterm connect $new
        }
    }
    return [llength $groups]
}

set ring_root [[ord::get_db_block] findNet ring_clk]
if {$ring_root eq "NULL"} {
    utl::error FLW 896 "ring_clocks: no net ring_clk"
}
set ring_leaves [ring_clocks::leaf_nets $ring_root]
if {![llength $ring_leaves]} {
    utl::error FLW 897 "ring_clocks: no register leaf on ring_clk"
}
set ring_groups 0
foreach net $ring_leaves {
    incr ring_groups [ring_clocks::split $net]
}
utl::info FLW 898 "ring_clocks: [llength $ring_leaves] ring_clk leaf nets split into $ring_groups local groups of at most $ring_clocks::fanout registers within $ring_clocks::span_um um"
