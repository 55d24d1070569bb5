# ============================================================================
# finish.tcl : cranefly_ptw fill, supplies and timing on extracted wires
# ============================================================================

source [file join $::env(FLOW_DIR) common setup.tcl]
set ::clock_tree_built 1
read_stage 5_2_route

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Plain fillers of every threshold flavour, so that each gap takes the
# implant of its neighbours; decap cells placed after routing can break
# spacing to the routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The extraction below drops the router's patches, so the stage is written
# first.
save_stage 6_final
write_verilog [file join $results_dir 6_final.v]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
set spef [file join $results_dir 6_final.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_clock_skew
report_clock_skew -hold
report_corner_slacks 6_final
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1

# Sign-off judges the slew on the test pins' trees, which the modes hold
# constant, so the limits are checked with the constants lifted.
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts [format "finish: utilization %.1f%% without fill" [core_utilization_pct]]
