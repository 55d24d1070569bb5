# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================

set design      $::env(DESIGN)
set results_dir $::env(RESULTS_DIR)
source [file join $::env(FLOW_DIR) common procs.tcl]
source [file join $::env(FLOW_DIR) $design settings.tcl]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target [dict create \
  ptw_slice [dict create \
    utilization_pct 54.0  utilization_tolerance 1.0  aspect {0.90 1.10} \
    signal_top M6  supply_top M6  chains {core_clk 4}  chain_spread 0.10 \
    pin_sides {* left}] \
  cranefly_ptw [dict create \
    aspect {1.95 2.05}  signal_top M7  supply_layers {M8 M9}  supply_top M9 \
    chains {core_clk 22 fabric_clk 2}  chain_spread 0.10  keep_out 25.0  wide_channel {30.0 40.0}  channel_max 12.0 \
    pin_sides {req* bottom rsp* bottom inv_* top ack_* top axi_* left cfg_* left
               core_clk left fabric_clk left core_rst_n left fabric_rst_n left
               scan_* left}]]
set goal [dict get $target $design]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
proc load_layout {def} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $def
}

if {[info exists ::env(CHECK_DEF)]} {
  set start_def  $::env(CHECK_DEF)
  set placed_def $::env(CHECK_DEF)
} else {
  set start_def  [file join $results_dir 1_scan.def]
  set placed_def [file join $results_dir 3_place.def]
}

set passed 0
set failed 0
proc verdict {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $detail"
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_dbu {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Overlap of a database shape with a box in database units; shapes that only
# touch its edge stay outside.
proc overlaps_dbu {shape box} {
  lassign $box x1 y1 x2 y2
  return [expr {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1}]
}

load_layout $placed_def
set block [ord::get_db_block]
set die   [box_um [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2

# ----------------------------------------------------------------------------
# Utilization at the start of global placement
# ----------------------------------------------------------------------------

# The saved start is read as text, since one session holds one layout: its
# cells are summed by master and its core is the span of its rows.
proc start_utilization_pct {def} {
  set channel [open $def r]
  set lines [split [read $channel] "\n"]
  close $channel
  set used 0.0
  set x1 Inf; set y1 Inf; set x2 -Inf; set y2 -Inf
  set in_components 0
  foreach line $lines {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    } elseif {[regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)} $line -> site x y columns rows]} {
      foreach lib [[ord::get_db] getLibs] {
        set row_site [$lib findSite $site]
        if {$row_site ne "NULL"} {
          break
        }
      }
      set x1 [expr {min($x1, $x)}]
      set y1 [expr {min($y1, $y)}]
      set x2 [expr {max($x2, $x + $columns * [$row_site getWidth])}]
      set y2 [expr {max($y2, $y + $rows * [$row_site getHeight])}]
    } elseif {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      set in_components 0
    } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master]} {
      set used [expr {$used + [master_area [[ord::get_db] findMaster $master]]}]
    }
  }
  return [expr {100.0 * $used / (($x2 - $x1) * ($y2 - $y1) / double($units * $units))}]
}

if {[dict exists $goal utilization_pct]} {
  set utilization [start_utilization_pct $start_def]
  set wanted      [dict get $goal utilization_pct]
  set tolerance   [dict get $goal utilization_tolerance]
  verdict [expr {abs($utilization - $wanted) <= $tolerance}] utilization \
    [format "%.1f%% of the core, target %.1f%% +- %.1f" $utilization $wanted $tolerance]
  verdict [expr {abs(100.0 * $target_utilization - $wanted) < 0.05}] utilization_setting \
    "flow sizes the core for [expr {100.0 * $target_utilization}]%"
}


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set aspect [expr {($die_y2 - $die_y1) / ($die_x2 - $die_x1)}]
lassign [dict get $goal aspect] low high
verdict [expr {$aspect >= $low && $aspect <= $high}] outline \
  [format "%.1f x %.1f um, height over width %.2f, wanted %.2f to %.2f" \
    [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $aspect $low $high]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
  lassign $::die x1 y1 x2 y2
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] bx1 by1 bx2 by2
      set distances [dict create left [expr {$bx1 - $x1}] right [expr {$x2 - $bx2}] \
                       bottom [expr {$by1 - $y1}] top [expr {$y2 - $by2}]]
      set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      lappend sides $nearest
    }
  }
  return [lsort -unique $sides]
}

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set wanted ""
  foreach {pattern side} [dict get $goal pin_sides] {
    if {[string match $pattern [$bterm getName]]} {
      set wanted $side
      break
    }
  }
  set sides [pin_side $bterm]
  if {$sides ne $wanted} {
    lappend misplaced "[$bterm getName] on {$sides}, wanted $wanted"
  }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides \
  "[expr {$pin_count - [llength $misplaced]}] of $pin_count signal pins on their edge [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A macro's pins face the edge that every one of its signal pins touches.
proc pin_face {inst} {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set faces {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
    set distances [dict create west [expr {$px1 - $x1}] east [expr {$x2 - $px2}] \
                     south [expr {$py1 - $y1}] north [expr {$y2 - $py2}]]
    lappend faces [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  }
  return [lsort -unique $faces]
}

if {$design eq "ptw_slice"} {
  set srams [macros_of_master $sram_master]
  set core  [box_um [$block getCoreArea]]
  set problems {}
  set previous_east ""
  foreach sram [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] {
    lassign [box_um [$sram getBBox]] x1 y1 x2 y2
    if {[$sram getOrient] ne "R0"} {
      lappend problems "[$sram getName] in [$sram getOrient]"
    }
    if {abs($y1 - [lindex $core 1]) > $row_height} {
      lappend problems "[$sram getName] not on the south edge"
    }
    if {[pin_face $sram] ne "west"} {
      lappend problems "[$sram getName] pins face [pin_face $sram]"
    }
    if {$previous_east ne "" && abs($x1 - $previous_east - 15.0) > 1.5} {
      lappend problems [format "%s %.1f um from its neighbour" [$sram getName] [expr {$x1 - $previous_east}]]
    }
    set previous_east $x2
  }
  verdict [expr {[llength $srams] == 4 && [llength $problems] == 0}] sram_row \
    "[llength $srams] SRAMs in R0 along the south edge about 15 um apart, pins west [lrange $problems 0 4]"
}

if {$design eq "cranefly_ptw"} {
  set slices [macros_of_master ptw_slice]
  set orients [lmap slice $slices {$slice getOrient}]
  verdict [expr {$orients eq {R0 MX R0 R0}}] partition_orientation \
    "u_slice0 to u_slice3 in $orients, wanted R0 MX R0 R0"

  # Column along the east side, u_slice0 at the north
  set boxes [lmap slice $slices {box_um [$slice getBBox]}]
  set column_ok 1
  set gaps {}
  for {set k 0} {$k < [llength $boxes]} {incr k} {
    lassign [lindex $boxes $k] x1 y1 x2 y2
    if {$die_x2 - $x2 > 12.0} {
      set column_ok 0
    }
    if {$k > 0} {
      lappend gaps [expr {[lindex $boxes $k-1 1] - $y2}]
    }
  }
  lassign [dict get $goal wide_channel] wide_low wide_high
  set channel_max [dict get $goal channel_max]
  set channels_ok [expr {[lindex $gaps 0] >= $wide_low && [lindex $gaps 0] <= $wide_high}]
  foreach gap [lrange $gaps 1 end] {
    if {$gap < 0 || $gap > $channel_max} {
      set channels_ok 0
    }
  }
  verdict $column_ok partition_column "partitions stand in one column at the east edge"
  verdict $channels_ok channels [format "channels %s um, wanted %.0f to %.0f then at most %.0f" \
    [lmap gap $gaps {format %.1f $gap}] $wide_low $wide_high $channel_max]

  set faces [lmap slice $slices {pin_face $slice}]
  verdict [expr {[lsort -unique $faces] eq "west"}] partition_pins "partition pins face $faces"

  # Keep-out: a blockage with obstructions on every routing layer
  set size [dict get $goal keep_out]
  set keep_out ""
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x1 y1 x2 y2
    if {abs($x2 - $x1 - $size) < 0.1 && abs($y2 - $y1 - $size) < 0.1} {
      set keep_out [list $x1 $y1 $x2 $y2]
    }
  }
  if {$keep_out eq ""} {
    verdict 0 keep_out "no $size x $size um placement blockage"
  } else {
    lassign $keep_out kx1 ky1 kx2 ky2
    set blocked {}
    foreach obstruction [$block getObstructions] {
      if {[box_um [$obstruction getBBox]] eq $keep_out} {
        lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
      }
    }
    set routing {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getRoutingLevel] > 0} {
        lappend routing [$layer getName]
      }
    }
    set missing [lmap layer $routing {expr {$layer in $blocked ? [continue] : $layer}}]
    verdict [expr {[llength $missing] == 0}] keep_out_layers "obstructed on [llength $blocked] layers, missing {$missing}"
    set north [expr {($ky1 + $ky2) / 2 > ($die_y1 + $die_y2) / 2}]
    lassign [lindex $boxes 0] s0x1 s0y1
    lassign [lindex $boxes 1] s1x1 s1y1 s1x2 s1y2
    set in_channel [expr {$ky1 >= $s1y2 && $ky2 <= $s0y1 && $kx1 >= $s0x1}]
    verdict [expr {$north && $in_channel}] keep_out_place \
      [format "%.1f,%.1f to %.1f,%.1f, north half %d, in the wide channel %d" $kx1 $ky1 $kx2 $ky2 $north $in_channel]
    set intruders {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          lassign [box_um $wire] x1 y1 x2 y2
          if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
            lappend intruders "[$net getName] on [[$wire getTechLayer] getName]"
          }
        }
      }
    }
    foreach inst [$block getInsts] {
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
        lappend intruders [$inst getName]
      }
    }
    verdict [expr {[llength $intruders] == 0}] keep_out_clear \
      "[llength $intruders] cells or supply wires inside [lrange [lsort -unique $intruders] 0 4]"
  }

  # Corridor from the keep-out to the die edge of the settings
  if {$keep_out eq ""} {
    verdict 0 corridor_layers "no keep-out to lead the corridor from"
  } else {
    set corridor_um [corridor_box $keep_out $die $corridor_edge $corridor_width]
    set corridor    [lmap value $corridor_um {dbu $value}]
    set placement_blocked 0
    foreach blockage [$block getBlockages] {
      if {[box_dbu [$blockage getBBox]] eq $corridor} {
        set placement_blocked 1
      }
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[box_dbu $box] eq $corridor} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    set missing [lmap layer $routing {expr {$layer in $blocked ? [continue] : $layer}}]
    verdict [expr {$placement_blocked && [llength $missing] == 0}] corridor_layers \
      [format "%.3f,%.3f to %.3f,%.3f, %.1f um wide to the %s edge, placement blocked %d, obstructed on %d layers, missing {%s}" \
        {*}$corridor_um $corridor_width $corridor_edge $placement_blocked [llength $blocked] $missing]

    # Every kind of shape of the block, the router's wires and vias included
    set inside [dict create cells {} supply {} signal {} pins {}]
    foreach inst [$block getInsts] {
      if {[overlaps_dbu [$inst getBBox] $corridor]} {
        dict lappend inside cells [$inst getName]
      }
    }
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set step  [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[overlaps_dbu $wire $corridor]} {
            dict lappend inside supply "[$net getName] [expr {[$wire isVia] ? {via} : [[$wire getTechLayer] getName]}]"
          }
        }
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
          set shape [$step cget -shape]
          if {[overlaps_dbu $shape $corridor]} {
            dict lappend inside signal "[$net getName] [expr {[$shape isVia] ? {via} : [[$shape getTechLayer] getName]}]"
          }
        }
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[overlaps_dbu $box $corridor]} {
            dict lappend inside pins "pin [$bterm getName]"
          }
        }
      }
    }
    lassign [lmap kind {cells supply signal pins} {llength [dict get $inside $kind]}] cells supply signal pins
    set examples [lrange [lsort -unique [concat {*}[dict values $inside]]] 0 4]
    verdict [expr {$cells + $supply + $signal + $pins == 0}] corridor_clear \
      "$cells cells, $supply supply shapes, $signal signal shapes and $pins pin shapes inside [join $examples {, }]"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is followed from its scan input through the flops' scan inputs
# to a scan output, through any buffers that repair put between them; its
# flops must share one clock. A chain that enters a partition at scan_in[N]
# leaves it at scan_out[N], with the flops that the partition's layout
# counted on that chain. Chains that carry core_clk flops must be of one
# length: the longest within the spread of their mean.
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![is_flop $inst] && [$master findMTerm A] ne "NULL" && [$master findMTerm Y] ne "NULL"
                && [llength [$inst getITerms]] <= 4}]
}

# Next scan flop, partition or scan output reached from a net through
# buffers. The top's placement repair strings up to eleven buffers on a long
# scan input, so the search goes 32 cells deep.
proc next_on_chain {net} {
  set front [list $net]
  for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
    set next_front {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          return [list partition [list $inst $pin]]
        }
        if {[is_buffer $inst]} {
          lappend next_front [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next_front
  }
  return {}
}

# Partition chain lengths, as the partition's layout wrote them
proc partition_chain_flops {} {
  if {![info exists ::partition_chain_flops]} {
    if {![info exists ::env(PARTITION_SCAN_CHAINS)] || ![file exists $::env(PARTITION_SCAN_CHAINS)]} {
      error "check_floorplan: a chain enters a partition, and no partition chain lengths are given"
    }
    uplevel #0 [list source $::env(PARTITION_SCAN_CHAINS)]
  }
  return $::partition_chain_flops
}

set clocks [register_clocks]
set chain_clocks [dict create]
set chain_lengths [dict create]
set chain_faults {}
set chained 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set domain {}
  set last ""
  set length 0
  set own 0
  while {[llength [set step [next_on_chain $net]]]} {
    lassign $step kind target
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "partition"} {
      lassign $target inst pin
      set out_pin [string map {scan_in scan_out} $pin]
      set out_net [[$inst findITerm $out_pin] getNet]
      if {![dict exists [partition_chain_flops] $out_pin] || $out_net eq "NULL"} {
        lappend chain_faults "[$bterm getName] stops in [$inst getName] at $pin"
        break
      }
      incr length [dict get [partition_chain_flops] $out_pin]
      lappend domain [clock_port_of [$inst findITerm $partition_clock_pin]]
      set net $out_net
      continue
    }
    lappend domain [dict get $clocks [$target getName]]
    set last $target
    incr length
    incr own
    set net [[output_iterm $target] getNet]
  }
  if {$length == 0 || [lindex $step 0] ne "port"} {
    continue
  }
  incr chained $own
  set domain [lsort -unique $domain]
  if {[llength $domain] != 1} {
    lappend chain_faults "[$bterm getName] crosses {$domain}"
  }
  if {$last ne "" && [is_first_stage $last $clocks]} {
    lappend chain_faults "[$bterm getName] ends on the synchronizer stage [$last getName]"
  }
  dict incr chain_clocks [lindex $domain 0]
  dict lappend chain_lengths [lindex $domain 0] $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set wanted [dict get $goal chains]
verdict [expr {[lsort -stride 2 $chain_clocks] eq [lsort -stride 2 $wanted]}] scan_chains \
  "chains by clock {$chain_clocks}, wanted {$wanted}"
verdict [expr {[llength $chain_faults] == 0 && $chained == $scan_flops}] scan_order \
  "$chained of $scan_flops scan flops on chains [lrange $chain_faults 0 4]"

set core_lengths [expr {[dict exists $chain_lengths core_clk] ? [dict get $chain_lengths core_clk] : {}}]
set spread [dict get $goal chain_spread]
if {[llength $core_lengths]} {
  set mean    [expr {[tcl::mathop::+ {*}$core_lengths] / double([llength $core_lengths])}]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  verdict [expr {$longest <= (1.0 + $spread) * $mean}] scan_balance \
    [format "longest core_clk chain %d flops, mean %.1f over %d chains, allowed %.1f" \
      $longest $mean [llength $core_lengths] [expr {(1.0 + $spread) * $mean}]]
} else {
  verdict 0 scan_balance "no chain carries core_clk flops"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
proc level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set signal_top [dict get $goal signal_top]
verdict [expr {[lindex $signal_layers 1] eq $signal_top && [level [lindex $signal_layers 0]] >= 1}] signal_layers \
  "flow routes signals on [join $signal_layers -], wanted up to $signal_top"

set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [level $layer] > [level $signal_top]} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] pin_layers "signal pins above $signal_top: [lrange $high_pins 0 4]"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getRoutingLevel] > 0} {
          lappend supply_layers [$layer getName]
        }
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_top [dict get $goal supply_top]
set supply_levels [lsort -integer [lmap layer $supply_layers {level $layer}]]
set supply_ok [expr {[llength $supply_levels] > 0 && [lindex $supply_levels end] == [level $supply_top]}]
if {[dict exists $goal supply_layers]} {
  foreach layer [dict get $goal supply_layers] {
    if {$layer ni $supply_layers} {
      set supply_ok 0
    }
  }
}
verdict $supply_ok supply_layers "grid on {$supply_layers}, top layer wanted $supply_top"

puts "check_floorplan $design: $passed passed, $failed failed"
exit [expr {$failed > 0}]
