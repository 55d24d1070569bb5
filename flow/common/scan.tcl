# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The kit's scan flops have more pins than their plain twins, so the database
# cannot swap the master in place: each flop is rebuilt under its own name
# with its nets, and its scan enable joins the enable port. Flops with an
# asynchronous reset have no twin and stay out of the chains.
proc swap_scan_flops {enable_port} {
  set block  [ord::get_db_block]
  set enable [port_net $enable_port]
  set count  0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    $inst rename "$name.plain"
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {[$inst isPlaced]} {
      $scan_flop setOrient [$inst getOrient]
      $scan_flop setLocation {*}[$inst getLocation]
      $scan_flop setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    incr count
  }
  global_connect
  puts "scan: $count flops swapped"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------

# A chain starts at its scan input port, or, where it is listed as extended,
# at the partition pin that drives its scan output port, so that it runs on
# through the top's own flops of that clock. Each entry is the start net, the
# scan output port and the flops ahead of the start.
proc chain_ends {indices extended} {
  set block [ord::get_db_block]
  set sources [partition_chain_sources]
  set ends {}
  foreach index $indices {
    set end "scan_out\[$index\]"
    if {$index in $extended} {
      if {![dict exists $sources $end]} {
        error "scan: no partition scan output reaches $end"
      }
      lassign [dict get $sources $end] net pin
      lappend ends [list $net $end [partition_chain_length $pin]]
    } else {
      lappend ends [list [port_start_net "scan_in\[$index\]"] $end 0]
    }
  }
  return $ends
}

# A scan input's net, or the output of the one buffer that the port drives
proc port_start_net {name} {
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer_cell [[lindex $loads 0] getInst]]} {
    return [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

# Partition scan output pins, by the scan output port that their chain reaches
proc partition_chain_sources {} {
  set sources [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match scan_out* $pin] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set traced [trace_chain [$iterm getNet]]
      if {[lindex $traced 1] ne ""} {
        dict set sources [lindex $traced 1] [list [$iterm getNet] $pin]
      }
    }
  }
  return $sources
}

# Flops on a partition's own chain, from the counts that its layout wrote
proc partition_chain_length {pin} {
  if {![info exists ::partition_chain_flops]} {
    uplevel #0 [list source $::env(PARTITION_SCAN_CHAINS)]
  }
  if {![dict exists $::partition_chain_flops $pin]} {
    error "scan: $::env(PARTITION_SCAN_CHAINS) gives no length for $pin"
  }
  return [dict get $::partition_chain_flops $pin]
}

# Flops and scan output reached from a net along scan inputs, through the
# buffers that repair put on the links
proc trace_chain {net} {
  set flops {}
  while {1} {
    lassign [next_link $net] kind target
    if {$kind eq "port"} {
      return [list $flops $target]
    }
    if {$kind ne "flop"} {
      return [list $flops ""]
    }
    if {[llength $flops] > 100000} {
      error "scan: chain from [$net getName] does not end"
    }
    lappend flops $target
    set net [[output_iterm $target] getNet]
  }
}

proc next_link {net} {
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
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
          return [list flop $inst]
        }
        if {[is_buffer_cell $inst]} {
          lappend next_front [[output_iterm $inst] getNet]
        }
      }
    }
    set front $next_front
  }
  return {}
}

proc is_buffer_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![is_flop $inst] && [$master findMTerm A] ne "NULL"
                && [$master findMTerm Y] ne "NULL" && [llength [$inst getITerms]] <= 4}]
}

# Lengths that make every chain of a clock equal: an extended chain takes
# the top's flops that its partition chain lacks, and the chains of the top
# alone share the rest.
proc chain_sizes {ends flop_count} {
  set total $flop_count
  foreach end $ends {
    incr total [lindex $end 2]
  }
  set mean [expr {double($total) / [llength $ends]}]
  set sizes {}
  set left $flop_count
  set own_chains 0
  foreach end $ends {
    if {[lindex $end 2] > 0} {
      set size [expr {max(0, round($mean - [lindex $end 2]))}]
      lappend sizes $size
      incr left -$size
    } else {
      lappend sizes -1
      incr own_chains
    }
  }
  set result {}
  foreach size $sizes {
    if {$size < 0} {
      set size [expr {int(ceil(double($left) / $own_chains))}]
      incr left -$size
      incr own_chains -1
    }
    lappend result $size
  }
  return $result
}

# ----------------------------------------------------------------------------
# Orders
# ----------------------------------------------------------------------------

# Flops of one clock are laid out as a snake over horizontal bands of equal
# count, so each chain is compact.
proc snake_order {flops chain_count} {
  set by_y {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend by_y [list $inst $x $y]
  }
  set by_y [lsort -real -index 2 $by_y]
  set band_count [expr {max($chain_count, round(sqrt([llength $flops] / 8.0)))}]
  set band_size  [expr {int(ceil(double([llength $by_y]) / $band_count))}]
  set order {}
  for {set band 0} {$band < $band_count} {incr band} {
    set members [lrange $by_y [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -real $direction -index 1 $members] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Cells of the clock network from the root to a flop's clock pin
proc clock_path_cells {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return $path
}

# Once the tree is built, flops are ordered by a walk of it: every leaf net's
# flops in a row, and the branches of each cell in turn, each time the one
# whose box lies nearest to the last flop. Consecutive flops then share as
# much of the clock path as the tree allows, and the timer charges the
# derate only on what they do not share.
proc clock_tree_order {flops} {
  set ::tree_children [dict create]
  set ::tree_sinks    [dict create]
  set ::tree_box      [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set parent ""
    foreach cell [clock_path_cells $inst] {
      if {![dict exists $::tree_box $cell]} {
        dict lappend ::tree_children $parent $cell
        dict set ::tree_box $cell [list $x $y $x $y]
      }
      lassign [dict get $::tree_box $cell] x1 y1 x2 y2
      dict set ::tree_box $cell [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
      set parent $cell
    }
    dict lappend ::tree_sinks $parent [list $inst $x $y]
  }
  set ::tree_order {}
  visit_clock_node "" 0 0
  return $::tree_order
}

proc box_gap {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
}

proc visit_clock_node {node x y} {
  if {[dict exists $::tree_sinks $node]} {
    foreach sink [shortest_path [dict get $::tree_sinks $node] $x $y] {
      lassign $sink inst x y
      lappend ::tree_order $inst
    }
  }
  if {![dict exists $::tree_children $node]} {
    return [list $x $y]
  }
  set children [dict get $::tree_children $node]
  while {[llength $children]} {
    set best 0
    set distance inf
    for {set i 0} {$i < [llength $children]} {incr i} {
      set gap [box_gap [dict get $::tree_box [lindex $children $i]] $x $y]
      if {$gap < $distance} {
        set best $i
        set distance $gap
      }
    }
    set child [lindex $children $best]
    set children [lreplace $children $best $best]
    lassign [visit_clock_node $child $x $y] x y
  }
  return [list $x $y]
}

# Open path through a leaf net's flops from a start point: nearest
# neighbour first, then segments turned round while that shortens it.
proc shortest_path {sinks x y} {
  set path {}
  set left $sinks
  set at_x $x
  set at_y $y
  while {[llength $left]} {
    set best 0
    set distance inf
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [lindex $left $i] inst sink_x sink_y
      set gap [expr {abs($sink_x - $at_x) + abs($sink_y - $at_y)}]
      if {$gap < $distance} {
        set best $i
        set distance $gap
      }
    }
    set sink [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend path $sink
    lassign $sink inst at_x at_y
  }
  set points [concat [list [list start $x $y]] $path]
  set count [llength $points]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set before [point_gap [lindex $points [expr {$i - 1}]] [lindex $points $i]]
        set after  [point_gap [lindex $points [expr {$i - 1}]] [lindex $points $j]]
        if {$j < $count - 1} {
          set before [expr {$before + [point_gap [lindex $points $j] [lindex $points [expr {$j + 1}]]]}]
          set after  [expr {$after + [point_gap [lindex $points $i] [lindex $points [expr {$j + 1}]]]}]
        }
        if {$after < $before} {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] \
                        [lrange $points [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lrange $points 1 end]
}

proc point_gap {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# A chain may not end on a synchronizer's first stage, whose output would
# then reach a port: the last flop that is not one moves to the end.
proc protect_chain_end {chain clocks} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i]
    if {![is_first_stage $inst $clocks]} {
      return [concat [lreplace $chain $i $i] [list $inst]]
    }
  }
  return $chain
}

proc net_point {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [pin_center $driver]
  }
  return {0 0}
}

proc flop_distance {inst point} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# The order is cut into pieces of the planned sizes. Pieces go to the chains
# whose start lies nearest, the longest chains first, and each piece runs
# from its end nearest to that start.
proc stitch_scan_chains {chain_ports {extended {}} {order_by location}} {
  set block  [ord::get_db_block]
  set clocks [register_clocks]
  dict for {clock indices} $chain_ports {
    set flops {}
    foreach inst [$block getInsts] {
      if {[is_scan_flop $inst] && [dict get $clocks [$inst getName]] eq $clock} {
        lappend flops $inst
      }
    }
    set ends  [chain_ends $indices $extended]
    set sizes [chain_sizes $ends [llength $flops]]
    if {$order_by eq "clock_tree"} {
      set order [clock_tree_order $flops]
    } else {
      set order [snake_order $flops [llength $indices]]
    }
    set pieces {}
    set first 0
    foreach size [lsort -integer -decreasing $sizes] {
      lappend pieces [lrange $order $first [expr {$first + $size - 1}]]
      incr first $size
    }
    clear_scan_inputs $flops [lmap end $ends {lindex $end 1}]
    set chains [dict create]
    foreach position [lsort -integer -decreasing -indices $sizes] {
      set end  [lindex $ends $position]
      set size [lindex $sizes $position]
      set point [net_point [lindex $end 0]]
      set best -1
      set distance inf
      for {set i 0} {$i < [llength $pieces]} {incr i} {
        set piece [lindex $pieces $i]
        if {[llength $piece] != $size} {
          continue
        }
        set gap [expr {$size ? min([flop_distance [lindex $piece 0] $point], [flop_distance [lindex $piece end] $point]) : 0}]
        if {$gap < $distance} {
          set best $i
          set distance $gap
        }
      }
      set piece [lindex $pieces $best]
      set pieces [lreplace $pieces $best $best]
      if {$size && [flop_distance [lindex $piece end] $point] < [flop_distance [lindex $piece 0] $point]} {
        set piece [lreverse $piece]
      }
      set chain [protect_chain_end $piece $clocks]
      stitch_chain $chain [lindex $end 0] [lindex $end 1]
      puts "scan: chain [lindex $end 1] on $clock, [lindex $end 2] partition and [llength $chain] own flops"
    }
    remove_loose_buffers
  }
}

# Scan inputs of the clock's flops and its scan output ports are freed
# before the chains are stitched again.
proc clear_scan_inputs {flops ports} {
  set block [ord::get_db_block]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
  }
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
      $bterm disconnect
      remove_tie_net $old_net
    }
  }
}

proc stitch_chain {chain scan_in_net scan_out_name} {
  set block [ord::get_db_block]
  set previous $scan_in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[output_iterm $inst] getNet]
  }
  [$block findBTerm $scan_out_name] connect $previous
}

# Buffers that repair put on the old links drive nothing once the chains
# are stitched again, and go with their nets.
proc remove_loose_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![is_buffer_cell $inst]} {
        continue
      }
      set net [[output_iterm $inst] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
  }
  puts "scan: $removed loose buffers removed"
}

# A net left with nothing but the tie cell that drives it goes, cell and all
proc remove_tie_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      return
    }
  }
  foreach iterm $iterms {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# Chain lengths of a partition, for the top's plan
proc write_chain_lengths {file_name chain_ports} {
  set lengths {}
  dict for {clock indices} $chain_ports {
    foreach index $indices {
      lassign [trace_chain [port_net "scan_in\[$index\]"]] flops end
      lappend lengths $end [llength $flops]
    }
  }
  set channel [open $file_name w]
  puts $channel "# Generated by the partition's clock-tree stage: flops on each scan chain"
  puts $channel "set partition_chain_flops {$lengths}"
  close $channel
}
