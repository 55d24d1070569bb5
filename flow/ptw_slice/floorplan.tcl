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

proc tap_cells {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
      lappend taps $inst
    }
  }
  return $taps
}

# The core is sized so that cells, taps and SRAMs fill the target share of
# it once the flops are scan flops. It is square unless the SRAM row, with
# the narrowest pin slot west of each macro, is wider; the core then takes
# the row's width and the height that the area needs. The first pass counts the taps, which
# rise with the row cuts at the macros, and the second sizes the core with
# them.
proc core_shape {area row_width} {
  set side [expr {sqrt($area / $::target_utilization)}]
  if {$side >= $row_width} {
    set side [snap $side $::macro_grid]
    return [list $side $side]
  }
  return [list [snap $row_width $::macro_grid] [snap [expr {$area / $::target_utilization / $row_width}] $::macro_grid]]
}

set srams      [macros_of_master $sram_master]
set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set row_width  [expr {[llength $srams] * ($sram_slot_minimum + $sram_width)}]
set used_area  [expr {[standard_cell_area_after_scan] + [macro_area]}]

lay_out_core {*}[core_shape $used_area $row_width] $srams
set tap_area 0.0
foreach tap [tap_cells] {
  set tap_area [expr {$tap_area + [master_area [$tap getMaster]]}]
  odb::dbInst_destroy $tap
}
set shape [core_shape [expr {$used_area + $tap_area}] $row_width]
lay_out_core {*}$shape $srams
puts [format "floorplan: core %.2f x %.2f um" {*}$shape]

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
