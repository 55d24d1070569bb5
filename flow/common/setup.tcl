# ============================================================================
# setup.tcl : read technology, libraries, netlist and constraints
# ============================================================================

set design      $::env(DESIGN)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

set_thread_count $::env(THREADS)

source [file join [file dirname [info script]] procs.tcl]

# Options that only the layout tool has come from its own file; OpenROAD
# alone gets none.
proc tree_skew_options {max_skew} {
  return {}
}
proc narrow_setup_options {} {
  return {}
}
if {[info exists ::env(LAYOUT_TOOL_TCL)] && $::env(LAYOUT_TOOL_TCL) ne ""} {
  source $::env(LAYOUT_TOOL_TCL)
}
source [file join $::env(FLOW_DIR) $design settings.tcl]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Timing views, slow corner, and the fast one where a stage repairs hold
# ----------------------------------------------------------------------------
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
proc read_netlist {} {
  read_verilog $::env(NETLIST)
  link_design $::design
  read_constraints
}

proc read_stage {name} {
  read_db [file join $::results_dir $name.odb]
  read_constraints
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::env(RC_TCL)
  set_dont_use $::env(DONT_USE)
}
