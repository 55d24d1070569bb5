# ============================================================================
# handoff_sdc.tcl : constraints of one mode, written plain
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

# The budgets are tied to a register at the mean clock arrival, which needs
# the built tree.
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -max
report_worst_slack -min

set body $::env(SDC_OUT).body
write_sdc -no_timestamp $body
set handle [open $body]
set text [read $handle]
close $handle
file delete $body

set handle [open $::env(SDC_OUT) w]
puts $handle "# [file tail $::env(SDC_OUT)]: mode $::env(MODE) of [file tail $::env(SDC)], written by scripts/handoff_sdc.tcl"
puts $handle "# from the routed database, with each budget tied to its reference register's clock pin."
puts $handle "# Times in ps and loads in fF, as the libraries give them."
puts -nonewline $handle $text

# The writer leaves out derates on library cells, so the committed lines
# that set them follow.
set source [open $::env(SDC)]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    puts $handle [string trim $line]
  }
}
close $source
close $handle
puts "handoff_sdc: mode $::env(MODE) -> $::env(SDC_OUT)"
