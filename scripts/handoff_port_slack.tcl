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

# Clock arrival at the model's clock pin, from its earliest or latest launch
# at an output. The timer gives it only in the path report.
proc launch_arrival {clock delay} {
  with_output_to_variable text {
    report_checks -from [get_clocks $clock] -to [all_outputs] -path_delay $delay -format full_clock -digits 4
  }
  set pattern {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(ideal\)\s+-?[0-9.]+\s+-?[0-9.]+ \^ u_model/CLOCK\s}
  if {![regexp [string map [list CLOCK $clock] $pattern] $text -> arrival]} {
    error "handoff_port_slack: no $delay launch of an output at u_model/$clock"
  }
  return $arrival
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

  # The reference register stands in for a register outside the block, which
  # shares no clock buffer with the port registers. The timer would credit
  # their common root as reconvergence pessimism on output paths (31 ps on
  # fabric_clk behind its balance cells), a credit that no view can carry, so
  # port paths are timed without it.
  set ::sta_crpr_enabled 0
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
  #
  # The view's arcs are tables over the clock pin's transition, and an ideal
  # clock has none, so the clock gets the transition that the routed
  # block's clock port has from its driving cell (35 ps on the partition at
  # the slow corner, 49 ps on fabric_clk at the top). The timer takes the
  # early insertion at that transition and the late one at none, so each
  # pin's arrival is read back from a launch at an output and set right.
  set handle [open $::env(ARRIVALS)]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line clock mean early late first slew_min slew_max
    set_clock_transition -max $slew_max [get_clocks $clock]
    set_clock_transition -min $slew_min [get_clocks $clock]
    lassign [clock_tree_paths $::env(MODEL_LIB) $clock] insertion_min insertion_max
    set pin [get_pins u_model/$clock]
    set latency_min [expr {$insertion_min - $late}]
    set latency_max [expr {$insertion_max - $early}]
    set_clock_latency -min $latency_min $pin
    set_clock_latency -max $latency_max $pin
    set latency_min [expr {$latency_min - $late - [launch_arrival $clock min]}]
    set latency_max [expr {$latency_max - $early - [launch_arrival $clock max]}]
    set_clock_latency -min $latency_min $pin
    set_clock_latency -max $latency_max $pin
    puts [format "handoff_port_slack: %s transition %.1f to %.1f, insertion %.1f to %.1f, reference %.1f to %.1f, pin %.1f to %.1f" \
      $clock $slew_min $slew_max [expr {$latency_min + $late}] [expr {$latency_max + $early}] $early $late \
      [launch_arrival $clock min] [launch_arrival $clock max]]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Reference arrivals, routed database only
# ----------------------------------------------------------------------------
# The reference is counted from the clock port, whose driving cell the
# views leave out. The driving cell's early and late delays still differ on
# the two sides of a port path, as no common path is credited, so the early
# reference takes off its late arrival and the late reference its early one.
if {$::env(SOURCE) eq "routed"} {
  set handle [open $::env(ARRIVALS) w]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set reference [lindex [at_mean_arrival $name] end]
    set port [get_ports $name]
    set first [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] 0]
    set early [expr {[get_property $reference arrival_min_rise] - [get_property $first arrival_max_rise]}]
    set late  [expr {[get_property $reference arrival_max_rise] - [get_property $first arrival_min_rise]}]
    puts $handle [format "%s %.2f %.2f %.2f %.2f %.2f %.2f" $name [mean_clock_arrival $name] $early $late \
      [get_property $first arrival_max_rise] [get_property $port slew_min_rise] [get_property $port slew_max_rise]]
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
