source flow/common/final_pre.tcl

# M8 AND M9 RESISTANCE
# The platform gives these layers none, which stops the final report's drop analysis (PSM-0021).
# The values are the extraction rules', as in flow/mcr/ir.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# SETUP REPAIR AFTER ROUTING
source $::env(MCR_DIR)/route_eco.tcl

# THE FINAL REPORT'S PARASITICS AT EVERY CORNER
# ORFS's final report reads its SPEF once, without -corner, which in this OpenROAD reaches the
# slow scene only, so its fast-corner figures had no parasitics (hold -18.5 ps on 70 endpoints at
# FF on top-34, against sign-off's -16.3 ps on 315). From here on, a read_spef without -corner
# reads the file into each corner's scene.
if {[info commands ::mcr_read_spef] eq ""} {
    rename ::read_spef ::mcr_read_spef
    proc ::read_spef {args} {
        if {"-corner" in $args} {
            return [uplevel 1 [list ::mcr_read_spef {*}$args]]
        }
        foreach corner $::env(CORNERS) {
            uplevel 1 [list ::mcr_read_spef -corner $corner {*}$args]
        }
    }
}
