# ============================================================================
# global_route.tcl : ptw_slice global route, antennas and repair on routes
# ============================================================================

source [file join $::env(FLOW_DIR) common setup.tcl]
set ::clock_tree_built 1
read_stage 4_cts

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report [file join $results_dir congestion.rpt]
file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report

estimate_parasitics -global_routing
report_corner_slacks 5_1_global_route_first

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so this finds nothing
# unless a LEF that has them is read.
repair_antennas -ratio_margin $antenna_margin
puts "global_route: [check_antennas] antenna violations"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Setup repair here changes only the cells of failing paths. The clock-tree
# stage has sized every cell already, and a second pass over paths that met
# gained 49 ps that no earlier stage foresees and swapped 205 cells' Vt.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin {*}[narrow_setup_options]
repair_hold $hold_margin
detailed_placement
file delete $congestion_report
global_route -end_incremental -verbose -congestion_report_file $congestion_report
check_placement -verbose

# The router accepts a route that ends with overflow, which detailed routing
# must not inherit.
set overflow [overflow_edges $congestion_report]
puts "global_route: $overflow gcell edges over capacity"
if {$overflow > 0} {
  error "global_route: overflow left, see $congestion_report"
}
save_stage 5_1_global_route

estimate_parasitics -global_routing
report_clock_skew
report_corner_slacks 5_1_global_route
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area
puts [format "global_route: utilization %.1f%%" [core_utilization_pct]]
