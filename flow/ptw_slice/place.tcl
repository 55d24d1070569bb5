# ============================================================================
# place.tcl : ptw_slice global placement, scan chains and legal placement
# ============================================================================

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $::env(FLOW_DIR) common scan.tcl]
read_stage 1_scan

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
puts [format "place: utilization %.1f%% at the start of global placement" [core_utilization_pct]]

# ----------------------------------------------------------------------------
# Way slots
# ----------------------------------------------------------------------------

# The cells that read one way's SRAM alone (its tag compare) are held to the
# slot west of that SRAM, between it and its western neighbour.
set block [ord::get_db_block]
set west  [um [[$block getCoreArea] xMin]]
set way   0
foreach sram [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [macros_of_master $sram_master]] {
  lassign [lmap value [list [[$sram getBBox] xMin] [[$sram getBBox] yMin] [[$sram getBBox] yMax]] {um $value}] x1 y1 y2
  set region [odb::dbRegion_create $block way_slot_$way]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu [expr {$west + $macro_halo}]] [dbu $y1] [dbu [expr {$x1 - $macro_halo}]] [dbu $y2]
  set group [odb::dbGroup_create $region way_$way]
  foreach reader [readers_of $sram] {
    $group addInst $reader
  }
  lappend way_slots $region $group
  puts "place: way $way slot holds [llength [$group getInsts]] cells"
  set west [um [[$sram getBBox] xMax]]
  incr way
}

# ----------------------------------------------------------------------------
# First global placement and pins
# ----------------------------------------------------------------------------
global_placement -skip_io -density $place_density
foreach edge {top right bottom} {
  lappend pin_excludes -exclude $edge:*
}
place_pins -hor_layers $pin_layers -ver_layers $pin_layers_vertical {*}$pin_excludes
global_placement -timing_driven -routability_driven -density $place_density

# The detailed placer takes a region for a fence and would push every other
# cell out of the slots, so the slots are released once global placement has
# set the way logic in them.
foreach {region group} $way_slots {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
save_stage 2_global_place

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
stitch_scan_chains $scan_chains
save_stage 2_scan_chains

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
save_stage 3_place
write_verilog [file join $results_dir 3_place.v]

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
puts [format "place: utilization %.1f%% after repair" [core_utilization_pct]]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
global_route -verbose -allow_congestion -congestion_report_file [file join $results_dir congestion.rpt]
report_worst_slack -max
