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
