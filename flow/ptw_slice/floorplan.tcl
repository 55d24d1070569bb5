# ============================================================================
# floorplan.tcl : ptw_slice outline, SRAM row, taps, pins and grid
# ============================================================================

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $::env(FLOW_DIR) common scan.tcl]
read_netlist

# ----------------------------------------------------------------------------
# Outline, SRAM row and taps
# ----------------------------------------------------------------------------

# Way k stands in slot k along the south edge in R0, its pins facing west
# into the gap that holds its tag compare; the slots share the core's width.
proc lay_out_core {width height srams} {
  global core_margin macro_grid macro_halo tap_distance
  set die_width  [expr {$width + 2 * $core_margin}]
  set die_height [expr {$height + 2 * $core_margin}]
  initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site      $::env(PLACE_SITE)
  source $::env(TRACKS_TCL)

  set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
  set slot   [expr {$width / [llength $srams] - $sram_width}]
  set x_next [expr {$core_margin + $slot}]
  foreach sram $srams {
    $sram setPlacementStatus PLACED
    place_macro -macro_name [$sram getName] -location [list [snap_down $x_next $macro_grid] $core_margin] -orientation R0
    $sram setPlacementStatus FIRM
    set x_next [expr {$x_next + $sram_width + $slot}]
  }

  tapcell \
    -distance       $tap_distance \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master  $::env(TAP_CELL) \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo
}

proc tap_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

set srams [macros_of_master $sram_master]
lay_out_core {*}$core_outline $srams
puts [format "floorplan: core %.2f x %.2f um, %.1f%% of it taken by cells, taps and SRAMs after the scan swap" \
  {*}$core_outline [expr {100.0 * ([standard_cell_area_after_scan] + [macro_area] + [tap_area]) / ([lindex $core_outline 0] * [lindex $core_outline 1])}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
foreach edge {top right bottom} {
  lappend pin_excludes -exclude $edge:*
}
place_pins -hor_layers $pin_layers -ver_layers $pin_layers_vertical {*}$pin_excludes
save_stage 1_floorplan

# ----------------------------------------------------------------------------
# Power grid and scan flops
# ----------------------------------------------------------------------------
source [file join $::env(FLOW_DIR) $design pdn.tcl]
save_stage 1_pdn

swap_scan_flops $scan_enable_port
puts [format "floorplan: utilization %.1f%% at the start of global placement" [core_utilization_pct]]
save_stage 1_scan
