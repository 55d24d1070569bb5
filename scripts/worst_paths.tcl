# ============================================================================
# worst_paths.tcl : listed paths of a sign-off run, with input pins
# ============================================================================

set started [clock milliseconds]
set_thread_count $::env(THREADS)

# Sign-off's timer takes the inputs of a gate that carry one signal one by
# one. The layout tool's own file says how that tool is told to do the same.
proc time_inputs_apart {} {}
if {[info exists ::env(LAYOUT_TOOL_TCL)] && $::env(LAYOUT_TOOL_TCL) ne ""} {
  source $::env(LAYOUT_TOOL_TCL)
}

foreach input [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(PATHS)] {
  if {![file exists $input]} {
    error "worst_paths: missing $input"
  }
}

# ----------------------------------------------------------------------------
# Signed-off netlist and parasitics, one corner
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
time_inputs_apart

set ::SIGNOFF_MODE     $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The constraints are written in ps, and sign-off reports in ns.
set_cmd_units -time ns -capacitance fF

# ----------------------------------------------------------------------------
# One report a listed path
# ----------------------------------------------------------------------------

# Names hold brackets, which the object queries read as patterns.
proc path_point {name} {
  set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
  set found [get_ports -quiet $pattern]
  if {![llength $found]} {
    set found [get_cells -quiet $pattern]
  }
  if {![llength $found]} {
    set found [get_pins -quiet $pattern]
  }
  if {![llength $found]} {
    error "worst_paths: no port, instance or pin $name"
  }
  return $found
}

set handle [open $::env(PATHS)]
set listed [split [string trim [read $handle]] \n]
close $handle

set reported 0
foreach line $listed {
  lassign [split $line \t] kind start end
  if {$kind ni {setup hold}} {
    error "worst_paths: path line not understood: $line"
  }
  if {$kind ne $::env(KIND)} {
    continue
  }
  puts "worst_paths_path\t$kind\t$start\t$end"
  report_checks -path_delay [dict get {setup max hold min} $kind] -from [path_point $start] -to [path_point $end] \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4
  incr reported
}

puts [format "worst_paths_done %d %s paths in %.1f s" $reported $::env(KIND) [expr {([clock milliseconds] - $started) / 1000.0}]]
