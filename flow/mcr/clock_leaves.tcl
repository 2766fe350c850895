# REGISTERS ON TRUNK NETS
# Sourced by flow/mcr/cts_post.tcl after the slices, the ring leaves and the lock-up latches are
# on the tree, and before timing repair.
# The global router gives a clock net the clock layer range (MIN_CLK_ROUTING_LAYER, M4 up) only
# when the net clocks no register directly (OpenROAD's GlobalRouter::isNonLeafClock); a net with
# one register clock pin among its loads is a leaf and takes the signal range from M2, and the
# placement estimate gives it the signal layers' RC too. On top-37 the tree builder had hung
# u_registers.inj_valid[7] on clknet_4_15_0_core_clk_regs, a fourth-level net that also fed eight
# leaf buffers; the net was routed 109 um on M2 and 49 um on M3, and its register's clock slew
# was 130.7 ps at TT against sign-off's 60 ps.
# Here every clock net that feeds more tree cells (buffers, inverters) than register clock pins,
# a trunk net with strays, keeps its tree cells, and its registers move one buffer down: they are
# cut along x into groups no wider than CLOCK_LEAF_SPAN_UM and no larger than
# CLOCK_LEAF_FANOUT, and each group gets a clock buffer at its centre on a new clock net. The trunk net then clocks no
# register and takes the clock layers. Such a register was clocked one buffer level before the
# registers of the leaf buffers beside it, so the buffer also brings it towards them.
# A leaf net with one buffer among its registers is left as it is: slice_clocks.tcl hangs slices
# and delayed register groups there, and the tree builder's leaves are short. The first form of
# this script moved the registers of every mixed net, 7,897 registers on 1,118 nets, nearly all of
# them leaf nets with one such buffer, which would have delayed most of the top's registers by a
# buffer after slice_clocks.tcl had balanced them; it was stopped at the tree stage of top-38.
# A net whose loads include a clock gate stays a leaf for the router, since the gate's clock pin
# counts as a register clock pin; those nets are counted, not changed.
namespace eval clock_leaves {
    variable span_um 30.0
    variable fanout 16
    variable cell BUFx4_ASAP7_75t_L
    variable counter 0
}
if {[info exists ::env(CLOCK_LEAF_SPAN_UM)]} {
    set clock_leaves::span_um $::env(CLOCK_LEAF_SPAN_UM)
}
if {[info exists ::env(CLOCK_LEAF_FANOUT)]} {
    set clock_leaves::fanout $::env(CLOCK_LEAF_FANOUT)
}

# Sort a clock net's input pins into tree cells, clock gates and register clock pins
proc clock_leaves::loads {net} {
    set tree {}
    set gates {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[regexp {^(BUF|INV|CKINV)} $name]} {
            lappend tree $iterm
        } elseif {[regexp {^ICG} $name]} {
            lappend gates $iterm
        } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend registers $iterm
        }
    }
    return [list $tree $gates $registers]
}

proc clock_leaves::split {net registers} {
    variable span_um
    variable fanout
    variable cell
    variable counter
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set entries {}
    foreach iterm $registers {
        set box [[$iterm getInst] getBBox]
        lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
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
        utl::error FLW 905 "clock_leaves: no master $cell"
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
        set inst [odb::dbInst_create $block $master "clock_leaf_buf_$counter"]
        $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
        $inst setPlacementStatus PLACED
        set new [odb::dbNet_create $block "clock_leaf_net_$counter"]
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

set clock_leaves_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_leaves_nets $net
    }
}
set clock_leaves_split 0
set clock_leaves_moved 0
set clock_leaves_buffers 0
set clock_leaves_gated 0
foreach net $clock_leaves_nets {
    lassign [clock_leaves::loads $net] tree gates registers
    if {![llength $tree] && ![llength $gates]} {
        continue
    }
    if {[llength $gates]} {
        if {[llength $tree]} {
            incr clock_leaves_gated
        }
        continue
    }
    if {![llength $registers] || [llength $registers] >= [llength $tree]} {
        continue
    }
    utl::info FLW 906 "clock_leaves: [$net getName] feeds [llength $tree] tree cells and [llength $registers] registers"
    incr clock_leaves_buffers [clock_leaves::split $net $registers]
    incr clock_leaves_split
    incr clock_leaves_moved [llength $registers]
}
utl::info FLW 907 "clock_leaves: $clock_leaves_moved registers on $clock_leaves_split trunk nets moved behind $clock_leaves_buffers clock buffers; $clock_leaves_gated nets feed clock gates and tree cells and stay leaves"
