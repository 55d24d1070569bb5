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
# Stitch
# ----------------------------------------------------------------------------

# Flops of one clock are laid out as a snake over horizontal bands of equal
# count and cut into the given number of chains, so each chain is compact.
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

proc stitch_scan_chains {chain_ports} {
  set block  [ord::get_db_block]
  set clocks [register_clocks]
  dict for {clock indices} $chain_ports {
    set flops {}
    foreach inst [$block getInsts] {
      if {[is_scan_flop $inst] && [dict get $clocks [$inst getName]] eq $clock} {
        lappend flops $inst
      }
    }
    set order [snake_order $flops [llength $indices]]
    set size  [expr {int(ceil(double([llength $order]) / [llength $indices]))}]
    set first 0
    foreach index $indices {
      set chain [lrange $order $first [expr {$first + $size - 1}]]
      set chain [protect_chain_end $chain $clocks]
      incr first $size
      stitch_chain $chain [port_net "scan_in\[$index\]"] "scan_out\[$index\]"
      puts "scan: chain $index on $clock, [llength $chain] flops"
    }
  }
}

# The chain's last output takes over the scan output port, whose tie-off
# from the netlist is removed.
proc stitch_chain {chain scan_in_net scan_out_name} {
  set block [ord::get_db_block]
  set previous $scan_in_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[output_iterm $inst] getNet]
  }
  set bterm [$block findBTerm $scan_out_name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    remove_tie_net $old_net
  }
  $bterm connect $previous
}

# A net left with nothing but the tie cell that drives it goes, cell and all
proc remove_tie_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm $iterms {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
