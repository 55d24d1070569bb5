# ============================================================================
# flat_timing.tcl : one mode and corner of the flat hierarchy
# ============================================================================

set started    [clock milliseconds]
set top        $::env(TOP)
set mode       $::env(MODE)
set corner     $::env(CORNER)
set partitions $::env(PARTITIONS)
set path_count $::env(PATH_COUNT)

sta::set_thread_count $::env(THREADS)

# A run folder of "-" reads the kit's views alone, for a bad input timed
# without a sign-off run.
set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC)]
if {$::env(RUN_LIBERTY) ne "-"} {
  lappend inputs $::env(RUN_LIBERTY)
}
if {[llength $partitions]} {
  lappend inputs $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)
}
foreach input $inputs {
  if {![file exists $input]} {
    error "flat_timing: missing $input"
  }
}

# The owner of a pin is the partition copy that holds it, or the top. With
# the partition alone, the boundary is its ports.
proc owner {pin} {
  if {![llength $::partitions]} {
    return [expr {[sta::Pin_is_top_level_port $pin] ? "port" : $::top}]
  }
  set name [get_full_name $pin]
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return $::top
}

# ----------------------------------------------------------------------------
# Netlists, one corner
# ----------------------------------------------------------------------------
# Sign-off keeps edited copies of some kit views in its run folder (the
# clock gates' CLK to GCLK arc without its condition, which otherwise loses
# the gated clocks in mode shift). The copy is read where the run has one.
foreach lib $::env(LIB_FILES) {
  set copy [file join $::env(RUN_LIBERTY) [string trimleft [file normalize $lib] /]]
  if {$::env(RUN_LIBERTY) ne "-" && [file exists $copy]} {
    set lib $copy
  }
  read_liberty $lib
}

read_verilog $::env(TOP_NETLIST)
if {[llength $partitions]} {
  read_verilog $::env(PARTITION_NETLIST)
}
link_design $top

# ----------------------------------------------------------------------------
# Parasitics, each partition copy at its own path
# ----------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(PARTITION_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The partitions' SRAMs have a typical view only. The top's constraints do not
# name them, so they get the 10% that the partition's constraints give them.
foreach cell $::env(TYPICAL_ONLY_CELLS) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$cell]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$cell]
}

report_parasitic_annotation -report_unannotated

# The constraints count port delays from the mean arrival over every register
# they see, which in the flat design includes the partitions' own; sign-off
# of the top sees only the top's.
if {[llength $partitions]} {
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name sinks means
    if {![dict size $sinks]} {
      continue
    }
    set all {}
    set own {}
    dict for {pin corners} $sinks {
      set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
      lappend all $time
      if {[owner $pin] eq $top} {
        lappend own $time
      }
    }
    puts [format "mean_arrival %s: %.1f ps over %d registers, %.1f ps over the top's %d" [get_name $clock] \
      [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [llength $all] \
      [expr {[llength $own] ? [tcl::mathop::+ {*}$own] / [llength $own] : 0.0}] [llength $own]]
  }
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
puts [format "flat_slack %s %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps, hold TNS %.1f ps" $mode $corner \
  $setup $hold [sta::total_negative_slack -max] [sta::total_negative_slack -min]]

foreach {path_delay label} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst ne ""} {
    puts [format "worst_path %s %8.1f ps  %s -> %s" $label [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}

report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded -digits 1

# ----------------------------------------------------------------------------
# Paths across the partition boundary
# ----------------------------------------------------------------------------

proc boundary_paths {path_delay} {
  set found {}
  set ::worst_by_owner [dict create]
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint -sort_by_slack]
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set from  [owner $start]
    set to    [owner $end]
    set slack [get_property $path_end slack]
    if {![dict exists $::worst_by_owner $to] || $slack < [dict get $::worst_by_owner $to]} {
      dict set ::worst_by_owner $to $slack
    }
    if {$from ne $to} {
      lappend found [list [get_property $path_end slack] $from $to [get_full_name $start] [get_full_name $end]]
    }
  }
  return $found
}

foreach {path_delay label} {max setup min hold} {
  set paths [boundary_paths $path_delay]
  puts "boundary $label: [llength $paths] endpoints whose worst path crosses the boundary"
  dict for {region slack} $::worst_by_owner {
    puts [format "region_slack %s %s %.1f ps" $label $region $slack]
  }
  foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$path_count - 1}]] {
    lassign $path slack from to start end
    puts [format "boundary_path %s %8.1f ps  %s -> %s  %s -> %s" $label $slack $from $to $start $end]
  }
}

puts [format "flat_time %s %s: %.1f s" $mode $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
