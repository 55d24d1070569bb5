# ============================================================================
# measure_level.tcl : utilization, clock arrival and threshold mix
# ============================================================================

set design      $::env(DESIGN)
set layout_dir  $::env(LAYOUT_DIR)
set report_path $::env(REPORT)
set slvt_limit  $::env(SLVT_MAX_PCT)
set netlist     [expr {[info exists ::env(FINAL_NETLIST)] ? $::env(FINAL_NETLIST) : [file join $layout_dir 6_final.v]}]

source [file join $::env(FLOW_DIR) common procs.tcl]

set lines   {}
set failed  {}
proc say {text} {
  lappend ::lines $text
}
proc fail {item text} {
  lappend ::failed $item
  say "FAIL $item: $text"
}

# ----------------------------------------------------------------------------
# Threshold mix of the final netlist
# ----------------------------------------------------------------------------

# Fill, taps and decaps have no function and are left out, and so are macros
# and partitions, which are counted at their own level.
set physical_only {FILLER* TAPCELL* DECAP*}
set flavours      {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT}

proc flavour_of {master} {
  foreach {suffix flavour} $::flavours {
    if {[string match *$suffix $master]} {
      return $flavour
    }
  }
  return ""
}

# Cells of one module of a netlist by flavour, and the masters left out
proc count_flavours {path module} {
  set counts  [dict create LVT 0 RVT 0 SLVT 0]
  set skipped [dict create]
  set channel [open $path r]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*[(;]} $line -> name]} {
      set inside [expr {$name eq $module}]
    } elseif {[regexp {^\s*endmodule} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(} $line -> master]} {
      if {$master in {module input output inout wire assign}} {
        continue
      }
      set flavour [flavour_of $master]
      set physical 0
      foreach pattern $::physical_only {
        if {[string match $pattern $master]} {
          set physical 1
        }
      }
      if {$flavour eq "" || $physical} {
        dict incr skipped $master
      } else {
        dict incr counts $flavour
      }
    }
  }
  close $channel
  return [list $counts $skipped]
}

proc share_line {label counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set text [format "%-22s %7d" $label $total]
  foreach flavour {LVT RVT SLVT} {
    set count [dict get $counts $flavour]
    append text [format "   %7d %5.1f%%" $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
  }
  return $text
}

proc slvt_pct {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0.0}]
}

say "Layout measurements, $design"
say ""
say "Threshold mix of the final netlist ($netlist)"
say [format "%-22s %7s   %7s %6s   %7s %6s   %7s %6s" Level Cells LVT "" RVT "" SLVT ""]

if {![file exists $netlist]} {
  fail slvt_share "no final netlist $netlist"
} else {
  lassign [count_flavours $netlist $design] counts skipped
  say [share_line "$design own" $counts]
  set own_pct [slvt_pct $counts]
  if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
    fail slvt_share "no standard cells found in module $design"
  }

  # The top's total counts each partition copy with the partition's own netlist.
  if {[info exists ::env(SLICE_NETLIST)]} {
    set copies [dict get $skipped ptw_slice]
    if {![file exists $::env(SLICE_NETLIST)]} {
      fail slvt_share_total "no partition netlist $::env(SLICE_NETLIST)"
    } else {
      lassign [count_flavours $::env(SLICE_NETLIST) ptw_slice] slice_counts
      say [share_line "ptw_slice, one copy" $slice_counts]
      set total_counts [dict map {flavour count} $counts {
        expr {$count + $copies * [dict get $slice_counts $flavour]}
      }]
      say [share_line "block with $copies copies" $total_counts]
      set total_pct [slvt_pct $total_counts]
      if {$total_pct > $slvt_limit} {
        fail slvt_share_total [format "%.1f%% SLVT over the block, limit %s%%" $total_pct $slvt_limit]
      }
    }
  }
  say "Left out: [lsort -stride 2 -index 0 $skipped]"
  if {$own_pct > $slvt_limit} {
    fail slvt_share [format "%.1f%% SLVT in %s, limit %s%%" $own_pct $design $slvt_limit]
  }
}

# ----------------------------------------------------------------------------
# Final database, extracted wires
# ----------------------------------------------------------------------------
# A layout folder without the database, such as an ECO's, is read from its DEF.
set database [file join $layout_dir 6_final.odb]
if {![file exists $database]} {
  set database [file join $layout_dir 6_final.def]
}
set spef     [file join $layout_dir 6_final.spef]
set have_layout [expr {[file exists $database] && [file exists $spef]}]

say ""
if {!$have_layout} {
  fail layout "no final database and SPEF in $layout_dir"
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  if {[file extension $database] eq ".def"} {
    read_def $database
  } else {
    read_db $database
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $spef

  # Utilization as the flow counts it: cells, taps and macros over the core,
  # without fill. Read from the final DEF, the fill counts as logic (97.1%
  # against 51.4% on the release top), so a DEF gives no figure.
  if {[file extension $database] eq ".def"} {
    say "Utilization            not measured, no database in $layout_dir"
  } else {
    say [format "Utilization            %.1f%% of the core, fill left out" [core_utilization_pct]]
  }
}

# ----------------------------------------------------------------------------
# Clock insertion and port-register skew
# ----------------------------------------------------------------------------

# Registers on port paths, by the ports that carry data in mode func; scan,
# scan enable and resets are left out, since they reach nearly every register.
proc port_registers {} {
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|core_rst_n|fabric_rst_n)} [get_name $port]]} {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend data_outputs $port
    }
  }
  set registers [dict create]
  foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    if {![sta::Pin_is_top_level_port $pin]} {
      dict set registers [get_name [sta::Pin_instance $pin]] 1
    }
  }
  foreach pin [get_fanin -to $data_outputs -startpoints_only] {
    if {![sta::Pin_is_top_level_port $pin]} {
      dict set registers [get_name [sta::Pin_instance $pin]] 1
    }
  }
  return $registers
}

if {$have_layout} {
  set on_ports [port_registers]
  say ""
  say "Clock arrival at the registers (midway between early and late; macros and clock gates left out)"
  say [format "%-12s %-7s %9s %12s %14s %10s %14s" Clock Corner Registers "Insertion ps" "Skew all ps" "On ports" "Port skew ps"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [::clock_arrival::sinks $name]
    if {![dict size $sinks]} {
      fail insertion "$name reaches no register through a built tree"
      continue
    }
    dict for {corner latencies} $sinks {
      set times [dict values $latencies]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set port_offsets {}
      dict for {pin time} $latencies {
        if {[dict exists $on_ports [get_name [sta::Pin_instance $pin]]]} {
          lappend port_offsets [expr {abs($time - $mean)}]
        }
      }
      set port_skew [expr {[llength $port_offsets] ? [tcl::mathfunc::max {*}$port_offsets] : 0.0}]
      say [format "%-12s %-7s %9d %12.1f %14.1f %10d %14.1f" $name $corner [llength $times] $mean \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $port_offsets] $port_skew]
    }
  }
  say "Port skew is the largest distance of a port register's arrival from the clock's mean arrival."
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
say ""
if {[llength $failed]} {
  say "measure_level $design: FAIL [join [lsort -unique $failed] {, }]"
} else {
  set total_text ""
  if {[info exists total_pct]} {
    set total_text [format ", %.1f%% with the partitions" $total_pct]
  }
  say [format "measure_level %s: PASS SLVT %.1f%% of own cells%s, limit %s%%" $design $own_pct $total_text $slvt_limit]
}

set channel [open $report_path w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {[llength $failed] > 0}]
