# ============================================================================
# handoff_port_slack.tcl : worst slack of every budgeted port
# ============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set ::SIGNOFF_MODE $::env(MODE)
set skip $::env(SKIP_PORTS)

# Minimum and maximum insertion of a model's clock pin at zero slew
proc clock_tree_paths {lib_file clock} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "handoff_port_slack: no pin $clock in $lib_file"
  }
  set found {}
  set pattern {KIND_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)}
  foreach kind {min max} {
    if {![regexp -start $start [string map [list KIND $kind] $pattern] $text -> value]} {
      error "handoff_port_slack: no ${kind}_clock_tree_path on $clock in $lib_file"
    }
    lappend found $value
  }
  return $found
}

# ----------------------------------------------------------------------------
# Design: the routed database, or the timing model in a wrapper
# ----------------------------------------------------------------------------
if {$::env(SOURCE) eq "routed"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} else {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
  read_sdc $::env(SDC)

  # Budgets count from the clock arrival at a register near the mean of the
  # port registers, late for an external launch and early for an external
  # capture. With ideal clocks the timer puts the model's clock pin at its
  # Liberty insertion negated, the early time from the minimum and the late
  # from the maximum. Each pin is moved to the reference's late and early
  # arrival, negated, as a chip whose port logic is balanced to the
  # reference register would see it.
  set handle [open $::env(ARRIVALS)]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line clock mean early late
    lassign [clock_tree_paths $::env(MODEL_LIB) $clock] insertion_min insertion_max
    set pin [get_pins u_model/$clock]
    set_clock_latency -min [expr {$insertion_min - $late}] $pin
    set_clock_latency -max [expr {$insertion_max - $early}] $pin
    puts [format "handoff_port_slack: %s insertion %.1f to %.1f, reference %.1f to %.1f" \
      $clock $insertion_min $insertion_max $early $late]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Reference arrivals, routed database only
# ----------------------------------------------------------------------------
# The reference is counted from the clock port, whose driving cell the
# views leave out.
if {$::env(SOURCE) eq "routed"} {
  set handle [open $::env(ARRIVALS) w]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set reference [lindex [at_mean_arrival $name] end]
    set first [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == input"] 0]
    set early [expr {[get_property $reference arrival_min_rise] - [get_property $first arrival_min_rise]}]
    set late  [expr {[get_property $reference arrival_max_rise] - [get_property $first arrival_max_rise]}]
    puts $handle [format "%s %.2f %.2f %.2f %.2f" $name [mean_clock_arrival $name] $early $late \
      [get_property $first arrival_max_rise]]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------
# Worst slack of a port's paths and the register at their other end
proc port_slack {port delay} {
  set input [expr {[get_property $port direction] eq "input"}]
  set paths [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    return {none -}
  }
  set path [lindex $paths 0]
  set far [get_property $path [expr {$input ? "endpoint" : "startpoint"}]]
  set register [expr {[get_property $far is_port] ? [get_full_name $far] : [get_full_name [get_property $far instance]]}]
  return [list [format %.2f [get_property $path slack]] $register]
}

set handle [open $::env(OUT) w]
puts $handle "port\tdirection\tsetup_ps\thold_ps\tregister"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $skip $name] >= 0 || [get_property $port direction] ni {input output}} {
    continue
  }
  lassign [port_slack $port max] setup register
  lassign [port_slack $port min] hold
  puts $handle "$name\t[get_property $port direction]\t$setup\t$hold\t$register"
}
close $handle
report_worst_slack -max
report_worst_slack -min
puts "handoff_port_slack: $::env(SOURCE) $::env(MODE) -> $::env(OUT)"
