# ============================================================================
# read_path.tcl : slack of the register read paths of a signed-off top
# ============================================================================

set_thread_count $::env(THREADS)
foreach input [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(RUN_LIBERTY)] {
  if {![file exists $input]} {
    error "read_path: missing $input"
  }
}

# ----------------------------------------------------------------------------
# Signed-off netlist and parasitics, one corner of mode func
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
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

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF

# ----------------------------------------------------------------------------
# Paths into the reply register's data bits
# ----------------------------------------------------------------------------

# All register reads, and those from the acknowledgment counters, the port
# enables and the count of broadcasts awaiting completion, which ACK_PENDING
# reads from release 1.3.
set reply   [get_pins -of_objects [get_cells u_cfg.reply_data_q*] -filter "lib_pin_name == D"]
set pending [get_cells {u_ack_count.count_q* u_ack_count.enable_q* u_sd_tracker.awaiting_q*}]
set kind    $::env(KIND)
set delay   [expr {$kind eq "setup" ? "max" : "min"}]

foreach {class from} [list all {} pending $pending] {
  if {$from eq ""} {
    set paths [find_timing_paths -path_delay $delay -to $reply -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $delay -from $from -to $reply -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    puts "read_path\t$::env(CORNER)\t$kind\t$class\tnone"
    continue
  }
  set path [lindex $paths 0]
  puts [format "read_path\t%s\t%s\t%s\t%.1f\t%s\t%s" $::env(CORNER) $kind $class \
    [expr {[get_property $path slack] * 1000.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
