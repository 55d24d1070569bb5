# ============================================================================
# worst_paths.tcl : listed paths of one mode and corner, with input pins
# ============================================================================

set started [clock milliseconds]
set_thread_count $::env(THREADS)

foreach input [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(PATHS) $::env(RUN_LIBERTY)] {
  if {![file exists $input]} {
    error "worst_paths: missing $input"
  }
}

# ----------------------------------------------------------------------------
# Signed-off netlist and parasitics, one mode and corner
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# Sign-off keeps edited copies of some kit views in the run folder (the
# clock gates' CLK to GCLK arc without its condition, which otherwise loses
# the gated clocks in mode shift). The copy is read where the run has one.
foreach lib $::env(LIB_FILES) {
  set copy [file join $::env(RUN_LIBERTY) [string trimleft [file normalize $lib] /]]
  if {[file exists $copy]} {
    set lib $copy
  }
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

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
    set found [get_ports -quiet $name]
  }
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
  lassign [split $line \t] mode corner kind start end
  if {$kind ni {setup hold}} {
    error "worst_paths: path line not understood: $line"
  }
  if {$mode ne $::env(MODE) || $corner ne $::env(CORNER)} {
    continue
  }
  puts "worst_paths_path\t$mode\t$corner\t$kind\t$start\t$end"
  report_checks -path_delay [dict get {setup max hold min} $kind] -from [path_point $start] -to [path_point $end] \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4
  incr reported
}

if {!$reported} {
  error "worst_paths: no listed path of mode $::env(MODE) at $::env(CORNER)"
}
puts [format "worst_paths_done %d paths of mode %s at %s in %.1f s" $reported $::env(MODE) $::env(CORNER) \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
