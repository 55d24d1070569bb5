# ============================================================================
# eco.tcl : cranefly_ptw functional ECO on the routed database
# ============================================================================

source [file join $::env(FLOW_DIR) common setup.tcl]
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints

set block  [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
array set is_start {}
foreach inst [$block getInsts] {
  set is_start([$inst getName]) 1
}
source $::env(ECO_CONE)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# A boundary net of the cone is the start database's net on the same
# register pin, named cell pin or port.
proc eco_boundary_net {net_name} {
  lassign $::boundary($net_name) kind ref pin
  if {$kind eq "port"} {
    set bterm [$::block findBTerm $ref]
    if {$bterm eq "NULL"} {
      error "eco: no port $ref"
    }
    return [$bterm getNet]
  }
  set iterm [eco_iterm [eco_inst $ref] $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "$::prefix[regsub -all {[^A-Za-z0-9_]} $ref _]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc net_sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Routes of the start database
# ----------------------------------------------------------------------------
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cone cells
# ----------------------------------------------------------------------------
array set boundary {}
foreach entry $eco_boundary {
  lassign $entry net_name kind ref pin
  set boundary($net_name) [list $kind $ref $pin]
}

set db [ord::get_db]
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}

set touched {}
foreach entry $eco_connections {
  lassign $entry inst_name pin kind net_name
  if {$kind eq "boundary"} {
    set net [eco_boundary_net $net_name]
  } else {
    set net [eco_net $net_name]
  }
  [eco_iterm [eco_inst $inst_name] $pin] connect $net
  dict set touched [$net getName] $net
}

# The changed registers take their new cones; what fed them before is swept
# back to the cells that still drive something.
set released {}
array set is_sink {}
foreach entry $eco_sinks {
  lassign $entry inst_name pin kind net_name
  set sink_inst [eco_inst $inst_name]
  set is_sink([$sink_inst getName]) 1
  set iterm [eco_iterm $sink_inst $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend released [$old_net getName]
  }
  if {$kind eq "boundary"} {
    set net [eco_boundary_net $net_name]
  } else {
    set net [eco_net $net_name]
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK"} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [net_sinks $net] > 0)} {
        return 0
      }
    }
  }
  return 1
}

set removed_cells {}
set removed_nets 0
set pending $released
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[net_sinks $net] > 0 || [$net isSpecial]} {
    dict set touched [$net getName] $net
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  incr removed_nets
  foreach inst $drivers {
    if {![sweepable $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal] && ![$input_net isSpecial]} {
        $iterm disconnect
        lappend pending [$input_net getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $new_insts] cells added, [llength $removed_cells] cells removed, $removed_nets nets removed"

# ----------------------------------------------------------------------------
# Drive of the new cones
# ----------------------------------------------------------------------------

# The cones fan the shootdown count and the register index out to every port
# bit, and the resynthesized netlist sized those inverters for its own wire
# estimate; on the routed layout an INVx1 or INVx2 there broke the 320 ps slew
# limit. Inverters that drive more than 16 pins take the x4 drive.
set resized 0
foreach inst $new_insts {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^INVx([0-9]+)_(ASAP7_75t_.*)$} $master_name -> drive suffix] || $drive >= 4} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_sinks [$iterm getNet]] > 16} {
      $inst swapMaster [$db findMaster INVx4_$suffix]
      incr resized
    }
  }
}
puts "eco: $resized new inverters take the x4 drive"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it connects to: for a boundary
# net its driver, for an inner net the other new cells, for a changed
# register its D pin. A few rounds settle the inner cells between them.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set is_new {}
foreach inst $new_insts {
  set is_new([$inst getName]) 1
}

array set anchors {}
array set neighbours {}
foreach inst $new_insts {
  set name [$inst getName]
  set anchors($name) {}
  set neighbours($name) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {$other_name eq $name} {
        continue
      }
      if {[info exists is_new($other_name)]} {
        lappend neighbours($name) $other_inst
      } elseif {[$other isOutputSignal] || [info exists is_sink($other_name)]} {
        lappend anchors($name) [pin_point $other]
      }
    }
  }
}

set placement_rounds 30
array set point {}
set die [$block getDieArea]
foreach inst $new_insts {
  set point([$inst getName]) [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
for {set round 0} {$round < $placement_rounds} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    set points $anchors($name)
    foreach other $neighbours($name) {
      lappend points $point([$other getName])
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach xy $points {
      set x [expr {$x + [lindex $xy 0]}]
      set y [expr {$y + [lindex $xy 1]}]
    }
    set point($name) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

foreach inst $new_insts {
  lassign $point([$inst getName]) x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# A net that the new cells load heavily gets a buffer in front of the new
# loads: a new net with more than 16 of them, or a start net whose driver's
# slew on the placement estimate comes within 20% of the 320 ps limit.
proc buffer_new_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [info exists ::is_new([[$iterm getInst] getName])]} {
      lappend loads $iterm
    }
  }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [pin_point $iterm] px py
    incr x $px
    incr y $py
  }
  set name "$::prefix[format buffer_%d [incr ::eco_buffers]]"
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx4_ASAP7_75t_R] $name]
  set buffered [odb::dbNet_create $::block "${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set ::is_new($name) 1
  lappend ::new_insts $buffer
  dict set ::touched [$buffered getName] $buffered
  set ::point($name) [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

set eco_buffers 0
estimate_parasitics -placement
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
dict for {name net} $touched {
  set driver NULL
  set new_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[info exists is_new([[$iterm getInst] getName])]} {
      incr new_loads
    }
  }
  if {$driver eq "NULL" || $new_loads == 0} {
    continue
  }
  set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {[info exists is_new([[$driver getInst] getName])]} {
    if {$new_loads > 16} {
      buffer_new_loads $net
    }
  } elseif {[get_property $driver_pin slew_max] > 256.0} {
    buffer_new_loads $net
  }
}
read_constraints
puts "eco: $eco_buffers buffers in front of new loads"

# Every filler is lifted while the new cells are legalized, with every start
# cell locked, and put back where no new cell now stands.
set fills {}
foreach fill [$block getInsts] {
  if {[[$fill getMaster] getType] eq "CORE_SPACER"} {
    lappend fills [list [$fill getName] [[$fill getMaster] getName] [$fill getLocation] [$fill getOrient]]
    odb::dbInst_destroy $fill
  }
}

set new_insts {}
foreach inst [$block getInsts] {
  if {![info exists is_start([$inst getName])]} {
    lappend new_insts $inst
    set is_new([$inst getName]) 1
  }
}
puts "eco: [llength $new_insts] cells after repair"

set locked {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set bin [dbu 5.0]
array set new_bins {}
foreach inst $new_insts {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    lappend new_bins($bx,[expr {[$box yMin] / $bin}]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set removed_fill {}
foreach fill $fills {
  lassign $fill name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x y
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set blocked 0
  for {set bx [expr {$x / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    if {![info exists new_bins($bx,[expr {$y / $bin}])]} {
      continue
    }
    foreach box $new_bins($bx,[expr {$y / $bin}]) {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > $x && $bx0 < $x1 && $by1 > $y && $by0 < $y1} {
        set blocked 1
      }
    }
  }
  if {$blocked} {
    lappend removed_fill $name
  } else {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $removed_fill] filler cells removed"
check_placement -verbose

set moved 0.0
foreach inst $new_insts {
  if {![info exists point([$inst getName])]} {
    continue
  }
  lassign $point([$inst getName]) x y
  lassign [$inst getLocation] lx ly
  set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
puts [format "eco: largest move from a starting point %.1f um" [um $moved]]

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"

set congestion_report [file join $results_dir eco_congestion.rpt]
file delete $congestion_report
global_route -end_incremental -verbose -congestion_report_file $congestion_report

# The global router keeps a reserve on each layer for the pin access of the
# whole design. The new nets may use it where the cone sits, and detailed
# routing must then end with no violation.
puts "eco: [overflow_edges $congestion_report] gcell edges over the reserve"

detailed_route \
  -output_drc      [file join $results_dir eco_route_drc.rpt] \
  -droute_end_iter $route_iterations \
  -verbose         1
set drc_report [open [file join $results_dir eco_route_drc.rpt]]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "eco: $violations routing violations"
if {$violations > 0} {
  error "eco: routing violations left, see [file join $results_dir eco_route_drc.rpt]"
}

# ----------------------------------------------------------------------------
# Fill, supplies and views
# ----------------------------------------------------------------------------
filler_placement -prefix ${prefix}FILLER_ $fill_cells
global_connect
check_placement -verbose

save_stage 6_final
write_verilog [file join $results_dir 6_final.v]

set record [open [file join $results_dir eco_changes.tcl] w]
puts $record "set removed_cells {$removed_cells}"
puts $record "set removed_fill {$removed_fill}"
close $record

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

# The register read's new path class
report_checks -path_delay max -scenes slow -from [get_cells {u_ack_count.count_q* u_ack_count.enable_q* u_sd_tracker.awaiting_q*}] \
  -to [get_cells u_cfg.reply_data_q*] -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -from [get_cells {u_ack_count.count_q* u_ack_count.enable_q* u_sd_tracker.awaiting_q*}] \
  -to [get_cells u_cfg.reply_data_q*] -format full_clock_expanded -digits 1
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
