# THRESHOLD VOLTAGE SWAPS AND HOLD CELLS ON THE ROUTED DATABASE
# Run by make top-final through ORFS's run target, after the final report. The final stage's
# repair (route_eco.tcl) decides its swaps and hold cells on extracted parasitics, which drop the
# router's patches. Both are put here on the database saved before extraction. The swaps need no
# new wire. The hold cells are legalised with every other cell locked, the nets whose pins they
# change lose their wires, and the global and detailed routers route those nets again around
# the rest. The result becomes 6_final.odb and 6_final.def.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ROUTED_DB)] 6_final.sdc
source $::env(TECH_TCL)
source $::env(MCR_DIR)/hold_eco.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SWAPS
set channel [open $::env(ECO_SWAPS) r]
set count 0
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    # Plain words, not a Tcl list: database names keep their backslashes (u_x.y\[16\]$_DFF_P_).
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name old new]} {
        error "route_eco_apply: cannot read line '$line' of $::env(ECO_SWAPS)"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "route_eco_apply: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $old} {
        error "route_eco_apply: $name is [[$inst getMaster] getName], not $old"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        error "route_eco_apply: $name cannot take $new"
    }
    incr count
}
close $channel
puts "route_eco_apply: $count swaps on $::env(ECO_ROUTED_DB)"

# HOLD CELLS
# Each line of ECO_HOLDS is an endpoint pin and its cells, the first the farthest from the pin.
set choices {}
set channel [open $::env(ECO_HOLDS) r]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] < 2} {
        error "route_eco_apply: cannot read line '$line' of $::env(ECO_HOLDS)"
    }
    lappend choices [list [lindex $line 0] [lrange $line 1 end]]
}
close $channel

# The hold cells go in only with ECO_HOLD_ROUTE at 1. The detailed router's first pass over the
# routed top, with 65 hold cells on 48 endpoints of top-33, had covered 30% of the die after about
# 25 minutes on 8 threads, so by default the list is only written and reported.
set hold_route [expr {[info exists ::env(ECO_HOLD_ROUTE)] && $::env(ECO_HOLD_ROUTE) == 1}]
if {[llength $choices] && !$hold_route} {
    puts "route_eco_apply: [llength $choices] endpoints have hold cells listed in $::env(ECO_HOLDS), not put in (ECO_HOLD_ROUTE is not 1)"
} elseif {[llength $choices]} {
    remove_fillers
    source $::env(MCR_DIR)/grt_pre.tcl
    log_cmd global_route -start_incremental
    lassign [hold_eco::insert $choices] new_insts touched_nets

    # Only the new cells move: every other cell is locked while the placer legalises them.
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    log_cmd detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    log_cmd check_placement -verbose

    # The nets that lost a pin to a hold cell are routed again from scratch; the new ones have
    # no wire yet.
    set destroyed 0
    foreach net $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    log_cmd global_route -end_incremental
    puts "route_eco_apply: [llength $new_insts] hold cells on [llength $choices] endpoints, $destroyed wires taken off"

    # DETAILED ROUTING OF THE CHANGED NETS
    # The layer range of the routing stage (drt_pre.tcl). An ECO's detailed_route can stop on a
    # pin without an access point (DRT-1231) on a net that was not touched; that net's wire is
    # then taken off too and the router runs again, at most three times.
    source $::env(MCR_DIR)/drt_pre.tcl
    set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {log_cmd detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
        if {!$failed} {
            break
        }
        if {$attempt >= 3 || ![regexp {DRT-1231} $message]} {
            error "route_eco_apply: detailed_route failed: $message"
        }
        set retried 0
        foreach pin_name [regexp -all -inline {[^ ]+/[^ ]+} $message] {
            set iterm [$block findITerm $pin_name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
                odb::dbWire_destroy [[$iterm getNet] getWire]
                incr retried
            }
        }
        if {!$retried} {
            error "route_eco_apply: detailed_route stopped (DRT-1231) on no net that could be rerouted: $message"
        }
    }
    set markers 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report r]
        set markers [regexp -all -line {^violation type} [read $channel]]
        close $channel
    }
    puts "route_eco_apply: detailed routing after the hold cells ends with $markers violations"

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
} else {
    puts "route_eco_apply: no hold cell"
}

# The fill cells of the routing stage join the supplies here: without it, the hand-off's netlist
# with power pins left 538,158 supply pins of top-33's fill cells unconnected.
global_connect
write_db $::env(ECO_FINAL_DB)
write_def $::env(ECO_FINAL_DEF)
