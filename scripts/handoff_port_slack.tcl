# ============================================================================
# handoff_port_slack.tcl : worst slack of every budgeted port
# ============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set ::SIGNOFF_MODE $::env(MODE)
set skip $::env(SKIP_PORTS)

# Insertion of a model's clock pin at a transition, from the rise table of
# its min_clock_tree_path or max_clock_tree_path
proc clock_tree_path {lib_file clock kind slew} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "handoff_port_slack: no pin $clock in $lib_file"
  }
  set pattern {KIND_clock_tree_path;\s*cell_rise\(([A-Za-z0-9_]+)\)\s*\{\s*values\("([^"]+)"}
  if {![regexp -start $start [string map [list KIND $kind] $pattern] $text -> template values]} {
    error "handoff_port_slack: no ${kind}_clock_tree_path on $clock in $lib_file"
  }
  set pattern {lu_table_template\(NAME\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"}
  if {![regexp [string map [list NAME $template] $pattern] $text -> index]} {
    error "handoff_port_slack: no transition index of $template in $lib_file"
  }
  set index  [split $index ,]
  set values [split $values ,]
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index $i+1]} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Clock arrival at the model's clock pin, from its earliest or latest launch
# at an output
proc launch_arrival {clock delay} {
  set path_end [lindex [find_timing_paths -from [get_clocks $clock] -to [all_outputs] -path_delay $delay] 0]
  if {$path_end eq "" || [get_full_name [[get_property $path_end startpoint] instance]] ne "u_model"
      || [get_name [get_property $path_end startpoint_clock]] ne $clock} {
    error "handoff_port_slack: no $delay launch of an output at u_model/$clock"
  }
  return [sta::time_sta_ui [$path_end source_clk_latency]]
}

# ----------------------------------------------------------------------------
# Design: the routed database, or the timing model in a wrapper
# ----------------------------------------------------------------------------
if {$::env(SOURCE) eq "routed"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(DEF)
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
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MODEL_LEF)] {
    read_lef $lef
  }
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
  read_sdc $::env(SDC)
}

# Budgets count from the clock arrival at a register near the mean of the
# port registers. The timer takes that arrival late on setup paths and early
# on hold paths, at inputs and outputs alike. The model's clock pin stands in
# for the block's registers, which the view puts at its Liberty insertion
# after the clock port, and an ideal clock gets no insertion from the timer.
# Each pin is set to the insertion less the reference's arrival: for the
# inputs the capture is early against the late launch on setup, and late
# against the early launch on hold; for the outputs the launch is late
# against the late capture on setup, and early against the early capture on
# hold. The view's arcs are tables over the clock pin's transition, so the
# clock gets the transition that the routed block's clock port has from its
# driving cell, and the insertion is read at it.
proc place_clock_pins {direction} {
  set handle [open $::env(ARRIVALS)]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line clock mean early late first slew_min slew_max
    set_clock_transition -max $slew_max [get_clocks $clock]
    set_clock_transition -min $slew_min [get_clocks $clock]
    set insertion_min [clock_tree_path $::env(MODEL_LIB) $clock min $slew_min]
    set insertion_max [clock_tree_path $::env(MODEL_LIB) $clock max $slew_max]
    if {$direction eq "input"} {
      set latency_min [expr {$insertion_min - $late}]
      set latency_max [expr {$insertion_max - $early}]
    } else {
      set latency_min [expr {$insertion_min - $early}]
      set latency_max [expr {$insertion_max - $late}]
    }
    set pin [get_pins u_model/$clock]
    set_clock_latency -min $latency_min $pin
    set_clock_latency -max $latency_max $pin
    set launch_min [launch_arrival $clock min]
    set launch_max [launch_arrival $clock max]
    if {abs($launch_min - $latency_min) > 0.05 || abs($launch_max - $latency_max) > 0.05} {
      error [format "handoff_port_slack: %s launches at %.2f to %.2f, not at its latency %.2f to %.2f" \
        $clock $launch_min $launch_max $latency_min $latency_max]
    }
    puts [format "handoff_port_slack: %ss, %s transition %.1f to %.1f, insertion %.1f to %.1f, reference %.1f to %.1f, pin %.1f to %.1f" \
      $direction $clock $slew_min $slew_max $insertion_min $insertion_max $early $late $launch_min $launch_max]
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
    set port_pin [sta::get_port_pin $port]
    set first [lindex [get_pins -of_objects [[$port_pin term] net] -filter "direction == input"] 0]
    set early [expr {[get_property $reference arrival_min_rise] - [get_property $first arrival_max_rise]}]
    set late  [expr {[get_property $reference arrival_max_rise] - [get_property $first arrival_min_rise]}]
    puts $handle [format "%s %.2f %.2f %.2f %.2f %.2f %.2f" $name [mean_clock_arrival $name] $early $late \
      [get_property $first arrival_max_rise] [get_property $port_pin slew_min_rise] [get_property $port_pin slew_max_rise]]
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
  set register [expr {[$far is_top_level_port] ? [get_full_name $far] : [get_full_name [$far instance]]}]
  return [list [format %.2f [get_property $path slack]] $register]
}

set handle [open $::env(OUT) w]
puts $handle "port\tdirection\tsetup_ps\thold_ps\tregister"
foreach direction {input output} {
  if {$::env(SOURCE) eq "model"} {
    place_clock_pins $direction
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact $skip $name] >= 0 || [get_property $port direction] ne $direction} {
      continue
    }
    lassign [port_slack $port max] setup register
    lassign [port_slack $port min] hold
    puts $handle "$name\t$direction\t$setup\t$hold\t$register"
  }
}
close $handle
report_worst_slack -max
report_worst_slack -min
puts "handoff_port_slack: $::env(SOURCE) $::env(MODE) -> $::env(OUT)"
