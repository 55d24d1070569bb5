# ============================================================================
# handoff_sdc_slack.tcl : slack of a routed database under one SDC
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The committed SDC needs its mode and the built tree; the written one
# ignores both.
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
with_output_to_variable unconstrained {
  check_setup -unconstrained_endpoints -verbose
}
set handle [open $::env(OUT) w]
puts $handle "setup_ps [format %.2f [worst_slack -max]]"
puts $handle "hold_ps [format %.2f [worst_slack -min]]"
puts $handle "setup_tns_ps [format %.2f [total_negative_slack -max]]"
puts $handle "hold_tns_ps [format %.2f [total_negative_slack -min]]"
puts $handle "unconstrained [llength [regexp -all -inline -line {^  \S+$} $unconstrained]]"

# ----------------------------------------------------------------------------
# Every port's worst path
# ----------------------------------------------------------------------------
foreach port [get_ports *] {
  set name [get_full_name $port]
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set paths [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $handle "$name:$delay $slack"
  }
}
close $handle
puts "handoff_sdc_slack: $::env(MODE) $::env(SDC) -> $::env(OUT)"
