# ABSTRACT VIEW OF ONE CORNER
# Only this corner's Liberty is loaded, so the view gets this corner's clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)

# The typical view is for the top's power and typical timing; the flow itself has no typical list.
if {$corner eq "typical"} {
    set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
    set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
    read_liberty $lib
}
# ABSTRACT_STAGE names an earlier database, such as 4_cts, for early views that let the top's
# placement start before the slice is routed. They rest on placement parasitics.
if {[info exists ::env(ABSTRACT_STAGE)] && $::env(ABSTRACT_STAGE) ne ""} {
    set stage $::env(ABSTRACT_STAGE)
} else {
    set stage 6_final
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# The constraints without the clock port's driver (SLICE_ABSTRACT), with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name mcr_slice_$corner $out/mcr_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/mcr_slice.lef
}
