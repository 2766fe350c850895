# SRAM CLOCKS
# The tree builder puts SRAMs on a macro tree of their own, clocked well before the registers, and
# hold repair then pays for the difference. Their clock pins leave the net here and join the
# register tree's nearest leaf in cts_post.tcl. A hardened block, whose Liberty view gives its own
# tree's delay as clock tree paths, stays on the net: the tree builder balances it by that delay.
proc cts_has_tree {master_name} {
    foreach file $::env(ADDITIONAL_LIBS) {
        set channel [open $file r]
        set text [read $channel]
        close $channel
        if {[string first "cell (\"$master_name\")" $text] >= 0 || [string first "cell ($master_name)" $text] >= 0} {
            return [expr {[string first "clock_tree_path" $text] >= 0}]
        }
    }
    return 0
}

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [cts_has_tree [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set lib_pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
        if {[llength $lib_pin] && [get_property [lindex $lib_pin 0] is_clock]} {
            lappend ::sram_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
utl::info FLW 851 "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
