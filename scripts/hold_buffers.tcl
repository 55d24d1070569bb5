# ============================================================================
# hold_buffers.tcl : hold-fix chains and their paths, one session
# ============================================================================

set started    [clock milliseconds]
set design     $::env(DESIGN)
set layout_dir $::env(LAYOUT_DIR)
set mode       $::env(MODE)
set corner     $::env(CORNER)
set out_dir    $::env(OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

set database [file join $layout_dir 6_final.odb]
set spef     [file join $layout_dir 6_final.spef]
foreach input [concat [list $database $spef $::env(SDC)] $::env(LIB_FILES)] {
  if {![file exists $input]} {
    error "hold_buffers: missing $input"
  }
}
if {![llength $::env(LIB_FILES)]} {
  error "hold_buffers: no timing libraries for corner $corner"
}

# ----------------------------------------------------------------------------
# Final database, extracted wires, one mode and corner
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $database
read_spef $spef

set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The constraints are written in ps, and the reports are read in ns, as
# sign-off writes them.
set_cmd_units -time ns -capacitance fF

# ----------------------------------------------------------------------------
# Hold buffers and the pins that their chains reach
# ----------------------------------------------------------------------------
proc is_hold_buffer {cell} {
  return [regexp {^hold[0-9]+$} [get_full_name $cell]]
}

# Paths give a port as its top-level pin, the netlist as a port.
proc is_port {object} {
  return [expr {[sta::object_type $object] eq "Port" || [sta::Pin_is_top_level_port $object]}]
}

proc output_pin {cell} {
  return [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
}

proc input_pin {cell} {
  return [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
}

# What a pin belongs to: port, partition, macro, register, clock gate or logic
proc owner_kind {pin} {
  if {[is_port $pin]} {
    return port
  }
  set cell [sta::Pin_instance $pin]
  set master [get_property $cell ref_name]
  if {$master eq "ptw_slice"} {
    return partition
  }
  if {[string match fakeram_* $master]} {
    return macro
  }
  if {[get_property $cell is_clock_gate] || [string match ICG* $master]} {
    return gate
  }
  if {[get_property $cell is_sequential]} {
    return register
  }
  return logic
}

proc net_of {pin} {
  return [lindex [get_nets -quiet -of_objects $pin] 0]
}

proc loads_of {net} {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads $port
    }
  }
  return $loads
}

proc driver_of_net {net} {
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      return $port
    }
  }
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

# Loads reached from a buffer's output through buffers of any kind, since
# the repairs after the hold fix put their own buffers into its chains.
proc chain_sinks {cell} {
  set sinks {}
  set pending [list [output_pin $cell]]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [net_of $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [loads_of $net] {
      if {![is_port $load] && [get_property [sta::Pin_instance $load] is_buffer]} {
        lappend pending [output_pin [sta::Pin_instance $load]]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# Driver of a sink behind every buffer, and the hold buffers passed
proc chain_root {sink} {
  set passed {}
  set net [net_of $sink]
  for {set depth 0} {$depth < 256 && $net ne ""} {incr depth} {
    set driver [driver_of_net $net]
    if {$driver eq ""} {
      return [list "" none $passed]
    }
    if {[is_port $driver] || ![get_property [sta::Pin_instance $driver] is_buffer]} {
      return [list $driver [owner_kind $driver] $passed]
    }
    set cell [sta::Pin_instance $driver]
    if {[is_hold_buffer $cell]} {
      lappend passed [get_full_name $cell]
    }
    set net [net_of [input_pin $cell]]
  }
  return [list "" none $passed]
}

set hold_cells {}
foreach cell [get_cells -quiet hold*] {
  if {[is_hold_buffer $cell]} {
    lappend hold_cells $cell
  }
}
if {![llength $hold_cells]} {
  error "hold_buffers: $database holds no hold buffers"
}

set sinks [dict create]
set buffer_lines {}
foreach cell $hold_cells {
  set served {}
  foreach sink [chain_sinks $cell] {
    set name [get_full_name $sink]
    dict set sinks $name $sink
    lappend served $name
  }
  lappend buffer_lines [join [list buffer [get_full_name $cell] [get_property $cell ref_name] [join $served ,]] \t]
}

set endpoint_lines {}
dict for {name sink} $sinks {
  lassign [chain_root $sink] root root_kind passed
  set sink_kind [owner_kind $sink]
  set pin_name [expr {$sink_kind eq "port" ? "" : [get_property [sta::Pin_port $sink] name]}]
  lappend endpoint_lines [join [list endpoint $name $sink_kind $pin_name \
    [expr {$root eq "" ? "" : [get_full_name $root]}] $root_kind [join $passed ,]] \t]
}

if {[info exists ::env(CHAINS)]} {
  set channel [open $::env(CHAINS) w]
  puts $channel [join [concat $buffer_lines $endpoint_lines] \n]
  close $channel
}
puts "hold_buffers_chains [llength $hold_cells] buffers, [dict size $sinks] sinks"

# ----------------------------------------------------------------------------
# Worst hold path through every sink
# ----------------------------------------------------------------------------

# A sink at a timing check takes the paths that end there; a sink at logic
# takes the worst path through it, wherever that ends.
proc sink_paths {sink} {
  set ends [find_timing_paths -path_delay min -to $sink]
  if {[llength $ends]} {
    return [list -to $ends]
  }
  set ends [find_timing_paths -path_delay min -through $sink]
  if {[llength $ends]} {
    return [list -through $ends]
  }
  return {}
}

proc sink_report {how sink {from ""}} {
  set options [list -path_delay min $how $sink -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4]
  if {$from ne ""} {
    lappend options -from $from
  }
  sta::redirect_string_begin
  report_checks {*}$options
  return [sta::redirect_string_end]
}

set startpoints [dict create]
set report_path [file join $out_dir ${mode}_${corner}.rpt]
set channel [open $report_path w]
set timed 0
dict for {name sink} $sinks {
  set found [sink_paths $sink]
  puts $channel "hold_buffers_sink\t$name\t[expr {[llength $found] ? [lindex $found 0] : "none"}]"
  if {![llength $found]} {
    continue
  }
  lassign $found how ends
  dict set startpoints $name [list $how [get_property [lindex $ends 0] startpoint]]
  puts $channel [sink_report $how $sink]
  incr timed
}
close $channel
puts "hold_buffers_paths $mode $corner: $timed of [dict size $sinks] sinks timed"

# ----------------------------------------------------------------------------
# Same paths without derates
# ----------------------------------------------------------------------------

# Each path is timed again from its own startpoint, so that the share of
# the derates is read on one pair of clock paths.
if {[info exists ::env(NOMINAL)] && $::env(NOMINAL)} {
  unset_timing_derate
  set channel [open [file join $out_dir ${mode}_${corner}_nominal.rpt] w]
  dict for {name found} $startpoints {
    lassign $found how start
    puts $channel "hold_buffers_sink\t$name\t$how"
    puts $channel [sink_report $how [dict get $sinks $name] $start]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Clock insertion at the registers and at the partitions' clock pins
# ----------------------------------------------------------------------------

# Early and late arrival of the rising edge at a clock pin, by clock
proc rising_arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  return [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
}

if {[info exists ::env(INSERTION)] && $::env(INSERTION)} {
  source [file join $::env(FLOW_DIR) common procs.tcl]

  # A partition's registers lie behind its clock pin by the insertion of its
  # timing view.
  set view_insertion ""
  foreach lib $::env(LIB_FILES) {
    if {[string match *ptw_slice_${corner}.lib $lib]} {
      set view_insertion [expr {[clock_tree_path_ps $lib] / 1000.0}]
    }
  }
  # Clock gates and partitions are no registers of the timer, but the tree
  # builder counts them among its sinks.
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  foreach cell [get_cells -quiet *] {
    set name [expr {[get_property $cell ref_name] eq "ptw_slice" ? "core_clk" : ""}]
    if {[get_property $cell is_clock_gate]} {
      set name CLK
    }
    if {$name ne ""} {
      set pin [get_pins -of_objects $cell -filter "name == $name"]
      dict set clock_pins [get_full_name $pin] $pin
    }
  }

  set channel [open [file join $out_dir insertion_${corner}.tsv] w]
  foreach pin [dict values $clock_pins] {
    set kind [owner_kind $pin]
    foreach {match clock early late} [rising_arrivals $pin] {
      puts $channel [join [list $kind $clock [get_full_name $pin] $early $late \
        [expr {$kind eq "partition" ? $view_insertion : 0}]] \t]
    }
  }
  close $channel
}

puts [format "hold_buffers_done %s %s %s in %.1f s" $design $mode $corner \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
