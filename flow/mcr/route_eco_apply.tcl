# THRESHOLD VOLTAGE SWAPS ON THE ROUTED DATABASE
# The final stage's setup repair (route_eco.tcl) decides its swaps on extracted parasitics, which
# drop the router's patches. Its swaps are put here on the database saved before extraction, and
# that becomes 6_final.odb and 6_final.def.
read_db $::env(ECO_ROUTED_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set channel [open $::env(ECO_SWAPS) r]
set count 0
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 3} {
        error "route_eco_apply: cannot read line '$line' of $::env(ECO_SWAPS)"
    }
    lassign $line name old new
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
write_db $::env(ECO_FINAL_DB)
write_def $::env(ECO_FINAL_DEF)
