# ============================================================================
# floorplan.tcl : cranefly_ptw outline, partitions, keep-out, pins and grid
# ============================================================================

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $::env(FLOW_DIR) common scan.tcl]
read_netlist

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The partition column sets the height: four partitions, the wide channel
# under u_slice0 and two plain channels, all in whole rows. The die is twice
# as high as wide, and the spine takes the width west of the column.
set slices  [macros_of_master $partition_master]
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set slice_pitch  [snap $slice_height $row_height]
set gaps         [list [snap $wide_channel $row_height] [snap $channel $row_height] [snap $channel $row_height]]

set column_height [expr {4 * $slice_pitch + [tcl::mathop::+ {*}$gaps]}]
set die_height    [snap [expr {$column_height + 2 * $core_margin}] $macro_grid]
set die_width     [snap [expr {$die_height / 2.0}] $macro_grid]
set spine_width   [expr {$die_width - 2 * $core_margin - $slice_width}]
if {$spine_width < $spine_minimum} {
  error "floorplan: spine of [format %.1f $spine_width] um is under $spine_minimum um"
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      $::env(PLACE_SITE)
source $::env(TRACKS_TCL)
puts [format "floorplan: die %.2f x %.2f um, spine %.1f um" $die_width $die_height $spine_width]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# u_slice0 stands at the north in R0 with its SRAM row on its south edge;
# u_slice1 is mirrored so that its row faces the same wide channel.
set column_x   [snap_down [expr {$die_width - $core_margin - $slice_width}] $macro_grid]
set spine_east $column_x
set y          [expr {$core_margin + $column_height}]
set slice_y    {}
foreach slice $slices orient {R0 MX R0 R0} gap [concat 0 $gaps] {
  set y [expr {$y - $gap - $slice_pitch}]
  place_macro -macro_name [$slice getName] -location [list $column_x $y] -orientation $orient
  $slice setPlacementStatus FIRM
  lappend slice_y $y
}

# ----------------------------------------------------------------------------
# Keep-out and corridor
# ----------------------------------------------------------------------------

# The monitor sits in the wide channel, which lies in the north half, where
# the two SRAM rows face each other. Along the channel it goes to the hot
# spot of the power map, over one SRAM column.
set channel_low  [expr {[lindex $slice_y 1] + $slice_height}]
set channel_high [lindex $slice_y 0]
set keep_out_x   [expr {$column_x + $keep_out_offset}]
set keep_out_y   [expr {($channel_low + $channel_high - $keep_out_size) / 2}]
set keep_out     [list $keep_out_x $keep_out_y [expr {$keep_out_x + $keep_out_size}] [expr {$keep_out_y + $keep_out_size}]]
add_keep_out $keep_out

# The corridor from the keep-out to the die edge is blocked in the same way,
# so that no later stage puts a cell, wire, strap, via or pin of the block in
# the switch's route to the monitor.
set die_box  [[ord::get_db_block] getDieArea]
set die      [lmap value [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]] {um $value}]
set corridor [corridor_box $keep_out $die $corridor_edge $corridor_width]
add_keep_out $corridor
puts [format "floorplan: corridor %.3f, %.3f to %.3f, %.3f um, to the %s edge" {*}$corridor $corridor_edge]

# ----------------------------------------------------------------------------
# Context table
# ----------------------------------------------------------------------------

# Both SRAMs stand mid-height in the spine, pins west toward the fetch
# arbiter and configuration logic between them and the west edge.
set contexts [macros_of_master $context_master]
set context_height [um [[[lindex $contexts 0] getMaster] getHeight]]
set y [expr {$die_height / 2 + $context_gap / 2}]
foreach sram $contexts {
  set y_row [expr {floor($y / $row_height) * $row_height}]
  place_macro -macro_name [$sram getName] -location [list [snap [expr {$core_margin + $context_inset}] $macro_grid] $y_row] -orientation R0
  $sram setPlacementStatus FIRM
  set y [expr {$y - $context_height - $context_gap}]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# The top's logic stays in the spine, so every row ends at the spine's east
# edge, and the channels between partitions keep no rows and no taps.
set block [ord::get_db_block]
foreach row [$block getRows] {
  set site    [$row getSite]
  set pitch   [$site getWidth]
  lassign [$row getOrigin] x y
  set sites   [expr {([dbu $spine_east] - $x) / $pitch}]
  set name    [$row getName]
  set orient  [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $pitch
}
odb::dbBlockage_create $block [dbu $spine_east] [dbu $core_margin] \
  [dbu [expr {$die_width - $core_margin}]] [dbu [expr {$die_height - $core_margin}]]
tapcell \
  -distance       $tap_distance \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL) \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports of the south and north edges stay within the spine's width; AXI and
# configuration take the middle third of the west edge, and core_clk its
# centre, from which the tree runs up and down the spine.
set block [ord::get_db_block]
set spine_range "[format %.2f $core_margin]-[format %.2f $spine_east]"
set middle_range "[format %.2f [expr {$die_height / 3}]]-[format %.2f [expr {2 * $die_height / 3}]]"
set edge_of [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  dict set edge_of $name left:*
  dict for {edge patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set edge_of $name $edge:$spine_range
      }
    }
  }
  foreach pattern $west_middle {
    if {[string match $pattern $name]} {
      dict set edge_of $name left:$middle_range
    }
  }
}
set pins_of [dict create]
dict for {name region} $edge_of {
  dict lappend pins_of $region $name
}
dict for {region names} $pins_of {
  set_io_pin_constraint -pin_names $names -region $region
}
place_pin -pin_name core_clk -layer M4 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
place_pins -hor_layers $pin_layers -ver_layers $pin_layers_vertical \
  -exclude right:* -exclude top:$spine_east-$die_width -exclude bottom:$spine_east-$die_width
save_stage 1_floorplan

# ----------------------------------------------------------------------------
# Power grid and scan flops
# ----------------------------------------------------------------------------
source [file join $::env(FLOW_DIR) $design pdn.tcl]
save_stage 1_pdn

swap_scan_flops $scan_enable_port
save_stage 1_scan
