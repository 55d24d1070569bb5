# ============================================================================
# stage_slack.tcl : a layout stage's worst setup slack, re-timed
# ============================================================================

set started [clock milliseconds]
set stage   $::env(STAGE)
sta::set_thread_count $::env(THREADS)

set def [file join $::env(RESULTS_DIR) $stage.def]
foreach input [list $def $::env(SDC) $::env(RC_TCL)] {
  if {![file exists $input]} {
    error "stage_slack: missing $input"
  }
}

# ----------------------------------------------------------------------------
# Stage database, slow corner
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $def

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)

# The stage's own estimate: wires from placement with the clock on its tree
# layer, or the flow's extraction after finishing.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer $::env(CLOCK_LAYER)
  estimate_parasitics -placement
}

puts [format "stage_slack %s %s slow: setup %.1f ps, hold %.1f ps" $::env(DESIGN) $stage \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {input_pin} -digits 1
puts [format "stage_slack_time %s: %.1f s" $stage [expr {([clock milliseconds] - $started) / 1000.0}]]
