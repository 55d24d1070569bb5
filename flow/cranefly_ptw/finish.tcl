# ============================================================================
# finish.tcl : cranefly_ptw fill, supplies and timing on extracted wires
# ============================================================================

source [file join $::env(FLOW_DIR) common setup.tcl]
set ::clock_tree_built 1
read_stage 5_2_route

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------

# The clock-tree stage gives every input port one buffer, but its setup repair
# may take a port's buffer out while it buffers the port's loads again, and
# so leave logic on the port's net, where sign-off wants a buffer between
# (req2_data[40] in release 1.4's first release run). The loads are put
# behind a new buffer of the cell that the other ports' buffers use, placed
# at their middle, so that it drives a short wire and the port's driver keeps
# the long one: beside the pin, the buffer drove the long wire and cost the
# path 82 ps at the slow corner. Only the changed nets are routed again on
# the routed database.
proc is_buffer_master {master} {
  return [regexp {^BUF} [$master getName]]
}

proc input_port_loads {} {
  set loads {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set iterms {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend iterms $iterm
      }
    }
    dict set loads [$bterm getName] $iterms
  }
  return $loads
}

set port_loads [input_port_loads]
array set buffer_masters {}
set unbuffered {}
dict for {port iterms} $port_loads {
  set logic {}
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    } elseif {[is_buffer_master $master]} {
      incr buffer_masters([$master getName])
    } else {
      lappend logic $iterm
    }
  }
  if {[llength $logic] > 0} {
    dict set unbuffered $port $logic
  }
}
set port_buffer_cell ""
set most 0
foreach name [lsort [array names buffer_masters]] {
  if {$buffer_masters($name) > $most} {
    set port_buffer_cell $name
    set most $buffer_masters($name)
  }
}
puts "finish: [dict size $unbuffered] input ports drive logic unbuffered; port buffer cell $port_buffer_cell ($most ports)"

if {[dict size $unbuffered] > 0} {
  set block [ord::get_db_block]
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set touched {}
  dict for {port logic} $unbuffered {
    set bterm [$block findBTerm $port]
    set names {}
    set x 0
    set y 0
    foreach iterm $logic {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lassign [pin_center $iterm] pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $logic])}]
      set y [expr {$y + $pin_y / double([llength $logic])}]
    }
    set pins [get_pins $names]
    set net [$bterm getNet]
    lappend touched [$net getName]
    # The new names carry no bus brackets: an instance named req2_data[40]_...
    # is written unescaped into the DEF and escaped into the SPEF, and the
    # extraction then leaves its two nets without parasitics.
    regsub -all {[^A-Za-z0-9_]} $port _ stem
    insert_buffer \
      -buffer_cell $port_buffer_cell \
      -load_pins   $pins \
      -location    [list [um $x] [um $y]] \
      -buffer_name ${stem}_port_buffer \
      -net_name    ${stem}_port_buffered
    puts "finish: $port buffered in front of [join $names {, }]"
  }

  # Only the new buffers move while they are legalized.
  set new_insts {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_insts $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend touched [$net getName]
        }
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "finish: [llength $new_insts] port buffers added, [llength [lsort -unique $touched]] nets to route"
  global_route -end_incremental -verbose
  detailed_route \
    -output_drc      [file join $results_dir port_buffers_drc.rpt] \
    -droute_end_iter $route_iterations \
    -verbose         1
  set drc_report [open [file join $results_dir port_buffers_drc.rpt]]
  set violations [regexp -all {violation type} [read $drc_report]]
  close $drc_report
  puts "finish: $violations routing violations after the port buffers"
  if {$violations > 0} {
    error "finish: routing violations left, see [file join $results_dir port_buffers_drc.rpt]"
  }
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Plain fillers of every threshold flavour, so that each gap takes the
# implant of its neighbours; decap cells placed after routing can break
# spacing to the routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The extraction below drops the router's patches, so the stage is written
# first.
save_stage 6_final
write_verilog [file join $results_dir 6_final.v]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
set spef [file join $results_dir 6_final.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_clock_skew
report_clock_skew -hold
report_corner_slacks 6_final
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1

# Sign-off judges the slew on the test pins' trees, which the modes hold
# constant, so the limits are checked with the constants lifted.
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts [format "finish: utilization %.1f%% without fill" [core_utilization_pct]]
