# TOP CLOCK TREE, BEFORE THE TREE BUILDER
# The common hook first (SRAM clock pins, of which the top has none).
source flow/common/cts_pre.tcl

# SLICE CLOCK PINS
# The tree builder reads a slice's own tree delay from its Liberty view (the mean of the largest
# rise and fall, 258.4 ps at the slow corner), turns it into a wire length, and balances the
# slices, the clock gates and the free registers against that. On top-24's tree the slices'
# registers (clock pin plus the slice's mean of 234.1 ps) came 31.7 ps before the top's registers
# on average and up to 69.9 ps before, and every other branch was delayed to meet the 258.4 ps.
# The slices' clock pins therefore leave the net here, the tree is built for the top's own
# registers and clock gates, and flow/mcr/slice_clocks.tcl hangs each slice on it afterwards at
# the arrival that the slice's measured tree delay asks for.
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set lib_pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
        if {[llength $lib_pin] && [get_property [lindex $lib_pin 0] is_clock]} {
            lappend ::slice_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
if {[llength $::slice_clock_pins] != 8} {
    utl::error FLW 871 "cts_pre: [llength $::slice_clock_pins] slice clock pins found, 8 expected"
}
utl::info FLW 870 "cts_pre: [llength $::slice_clock_pins] slice clock pins taken off the tree"
