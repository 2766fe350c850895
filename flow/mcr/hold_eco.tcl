# HOLD REPAIR AFTER ROUTING: CHOICE AND PLACEMENT OF THE DELAY CELLS
# hold_eco::choose runs in the final stage's session on extracted parasitics (route_eco.tcl). For
# each endpoint whose hold slack at any corner is below the margin, it puts delay cells in front of
# the endpoint's pin, one at a time, and keeps the first set that meets the hold margin and leaves
# the setup margin; it returns the list of {pin cells} and takes the cells out again, so that the
# session's database stays as routed. hold_eco::insert puts that list on the routed database in
# route_eco_apply.tcl, where the cells are legalised and their nets routed.
namespace eval hold_eco {
    variable cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    variable max_depth 3
    variable counter 0
}

proc hold_eco::pin_box_center {pin_name} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
        utl::error FLW 900 "hold_eco: no pin $pin_name"
    }
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put one delay cell between the pin and its net; returns {instance net}.
proc hold_eco::add {pin_name cell prefix} {
    variable counter
    lassign [pin_box_center $pin_name] iterm x y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    incr counter
    set name "${prefix}_$counter"
    insert_buffer -buffer_cell $cell -load_pins [list [get_pins $pin_name]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name "${name}_net"
    # insert_buffer appends a number to the names it is given, so the new cell is found as the
    # driver of the pin's new net.
    set inst NULL
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
        }
    }
    if {$inst eq "NULL" || [string first $name [$inst getName]] != 0} {
        utl::error FLW 901 "hold_eco: insert_buffer put no $cell named $name* in front of $pin_name"
    }
    return [list $inst [[$inst findITerm Y] getNet]]
}

# Take a delay cell out again: its load goes back on its input net.
proc hold_eco::remove {inst} {
    set input [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    foreach iterm $loads {
        $iterm connect $input
    }
}

proc hold_eco::slack {pin_name min_max} {
    return [get_property [get_pins $pin_name] slack_$min_max]
}

# Chooses the delay cells for every endpoint whose hold slack at any corner is below select_ps,
# so that it reaches hold_margin_ps while its setup slack stays at setup_margin_ps or more. The
# cells stay in, so that each choice sees the ones before it. A cell is tried at each size by
# replace_cell, which leaves the nets and their extracted parasitics alone; when the largest that
# leaves the setup margin is not enough, it stays and another is tried in front of the pin.
# Returns {chosen unmet}, each a list of {pin {cell ...} hold_before hold_after setup_after}.
proc hold_eco::choose {select_ps hold_margin_ps setup_margin_ps} {
    variable cells
    variable max_depth
    set paths [find_timing_paths -path_delay min -slack_max $select_ps \
        -group_path_count 100000 -endpoint_path_count 1]
    set pins {}
    foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
    set chosen {}
    set unmet {}
    foreach pin $pins {
        set hold_before [slack $pin min]
        if {$hold_before >= $select_ps} {
            # An earlier choice mended it.
            continue
        }
        set kept {}
        set done 0
        for {set depth 0} {$depth < $max_depth && !$done} {incr depth} {
            lassign [add $pin [lindex $cells 0] eco_hold_try] inst net
            set fitting ""
            foreach cell $cells {
                if {[[$inst getMaster] getName] ne $cell} {
                    replace_cell [get_cells [$inst getName]] $cell
                }
                if {[slack $pin max] < $setup_margin_ps} {
                    break
                }
                set fitting $cell
                if {[slack $pin min] >= $hold_margin_ps} {
                    set done 1
                    break
                }
            }
            if {$fitting eq ""} {
                remove $inst
                break
            }
            if {[[$inst getMaster] getName] ne $fitting} {
                replace_cell [get_cells [$inst getName]] $fitting
            }
            lappend kept $fitting
        }
        set record [list $pin $kept $hold_before [slack $pin min] [slack $pin max]]
        if {$done} {
            lappend chosen $record
        } else {
            lappend unmet $record
        }
    }
    return [list $chosen $unmet]
}

# Put the chosen cells on the database, in the order chosen (the first is the farthest from the
# pin); returns the new instances and the nets whose wires have to go.
proc hold_eco::insert {choices} {
    set insts {}
    set nets {}
    foreach choice $choices {
        lassign $choice pin kept
        set old_net [[lindex [pin_box_center $pin] 0] getNet]
        if {$old_net ni $nets} {
            lappend nets $old_net
        }
        foreach cell $kept {
            lassign [add $pin $cell eco_hold] inst net
            lappend insts $inst
        }
    }
    return [list $insts $nets]
}

# HOLD BY THRESHOLD VOLTAGE
# The slower twin of a cell, of the same width: SLVT to LVT to RVT, or "" at RVT.
proc hold_eco::slower_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base vt]} {
        return ""
    }
    set next [dict get {SL L L R R ""} $vt]
    if {$next eq ""} {
        return ""
    }
    set twin "${base}_ASAP7_75t_$next"
    if {[[ord::get_db] findMaster $twin] eq "NULL" || ![llength [get_lib_cells -quiet */$twin]]} {
        return ""
    }
    return $twin
}

# The worst setup slack through a cell's outputs.
proc hold_eco::cell_setup {cell} {
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells on the data path of each endpoint whose hold slack is below select_ps take their slower
# twins, one step at a time, while the setup slack through them keeps setup_margin_ps and the
# endpoint's hold improves. No cell moves and no wire changes, so the routed database takes the
# swaps as they are. Returns the number of swaps.
proc hold_eco::vt_swaps {select_ps setup_margin_ps} {
    set paths [find_timing_paths -path_delay min -slack_max $select_ps \
        -group_path_count 100000 -endpoint_path_count 1]
    # The paths are read out first: a swap makes the timer's path objects invalid.
    set work {}
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
                continue
            }
            set name [get_full_name $cell]
            if {[get_property $pin direction] eq "output" && $name ni $cells} {
                lappend cells $name
            }
        }
        lappend work [list $end $cells]
    }
    set swaps 0
    foreach item $work {
        lassign $item end names
        foreach name $names {
            set cell [get_cells $name]
            while {[slack $end min] < $select_ps} {
                set old [get_property $cell ref_name]
                set twin [slower_twin $old]
                if {$twin eq ""} {
                    break
                }
                set hold_before [slack $end min]
                replace_cell $cell $twin
                if {[cell_setup $cell] < $setup_margin_ps || [slack $end min] <= $hold_before} {
                    replace_cell $cell $old
                    break
                }
                incr swaps
            }
        }
    }
    return $swaps
}
