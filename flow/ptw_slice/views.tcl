# ============================================================================
# views.tcl : ptw_slice abstract and one corner's timing view
# ============================================================================

source [file join $::env(FLOW_DIR) common setup.tcl]
set ::clock_tree_built 1
read_stage 6_final
read_spef [file join $results_dir 6_final.spef]

set corner $::env(VIEW_CORNER)
report_clock_skew
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner [file join $results_dir ${design}_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $results_dir $design.lef]
}
