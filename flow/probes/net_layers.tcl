# NET LAYERS PROBE
# For each net named in NET_LAYERS_NETS (a file of net names, one a line), or each net whose
# routed or guided length exceeds NET_LAYERS_MIN_UM, print its length per layer in the global
# router's guides and in the routed wire of the database NET_LAYERS_DB. Used to read where the
# routed wire of a long net lies against its guide (runs/top-37.rst). A probe, not a check.
foreach name {NET_LAYERS_DB} {
    if {![info exists ::env($name)]} {
        error "net_layers: $name is not set"
    }
}
read_db $::env(NET_LAYERS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_um [expr {[info exists ::env(NET_LAYERS_MIN_UM)] ? $::env(NET_LAYERS_MIN_UM) : 100}]

proc layer_lengths_guides {net dbu} {
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set w [expr {[$box xMax] - [$box xMin]}]
        set h [expr {[$box yMax] - [$box yMin]}]
        dict incr lengths [[$guide getLayer] getName] [expr {max($w, $h) - min($w, $h)}]
    }
    return $lengths
}

proc layer_lengths_wire {net dbu} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                continue
            }
            set w [expr {[$shape xMax] - [$shape xMin]}]
            set h [expr {[$shape yMax] - [$shape yMin]}]
            dict incr lengths [[odb::dbWirePathShape_layer_get $path_shape] getName] [expr {max($w, $h)}]
        }
    }
    return $lengths
}

proc format_lengths {lengths dbu} {
    set total 0
    set parts {}
    foreach layer [lsort [dict keys $lengths]] {
        set um [expr {[dict get $lengths $layer] / double($dbu)}]
        set total [expr {$total + $um}]
        lappend parts [format "%s %.1f" $layer $um]
    }
    return [list [format "%.1f" $total] [join $parts ", "]]
}

set names {}
if {[info exists ::env(NET_LAYERS_NETS)]} {
    set channel [open $::env(NET_LAYERS_NETS) r]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    close $channel
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            # The database keeps the backslashes of escaped brackets (u_x.y\[4\].z).
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            error "net_layers: no net $name"
        }
        lappend nets $net
    }
} else {
    set nets [$block getNets]
}
set count 0
foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [format_lengths [layer_lengths_guides $net $dbu] $dbu] guide_total guide_parts
    lassign [format_lengths [layer_lengths_wire $net $dbu] $dbu] wire_total wire_parts
    if {[llength $names] == 0 && max($guide_total, $wire_total) < $min_um} {
        continue
    }
    puts [format "net %s guide %s um (%s) wire %s um (%s)" [$net getName] $guide_total $guide_parts $wire_total $wire_parts]
    incr count
}
puts "net_layers: $count nets"
