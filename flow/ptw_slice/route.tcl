# ============================================================================
# route.tcl : ptw_slice detailed route
# ============================================================================

source [file join $::env(FLOW_DIR) common setup.tcl]
set ::clock_tree_built 1
read_stage 5_1_global_route

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Entry check
# ----------------------------------------------------------------------------

# Detailed routing takes most of the run, and repair after it moves wires,
# so it starts only from global routes that nearly meet timing.
estimate_parasitics -global_routing
report_corner_slacks 5_2_route_entry
set entry_slack [sta::worst_slack -max]
if {$entry_slack < $route_slack_floor} {
  error "route: setup slack $entry_slack ps on global routes is below $route_slack_floor ps"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc      [file join $results_dir route_drc.rpt] \
  -droute_end_iter $route_iterations \
  -verbose         1
save_stage 5_2_route

set drc_report [open [file join $results_dir route_drc.rpt]]
puts "route: [regexp -all {violation type} [read $drc_report]] violations"
close $drc_report
