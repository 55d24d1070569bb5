# ============================================================================
# place.tcl : cranefly_ptw global placement, scan chains and legal placement
# ============================================================================

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $::env(FLOW_DIR) common scan.tcl]
read_stage 1_scan

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
puts [format "place: utilization %.1f%% at the start of global placement" [core_utilization_pct]]

# ----------------------------------------------------------------------------
# Registers facing the partitions
# ----------------------------------------------------------------------------

# Every flop that drives a partition pin or captures one from it is held to
# the band of the spine that borders its partition, over that partition's
# height. The request lane is left out: its crossbar registers stand at the
# port end, and cycle 2 of the hit path is the wire up the spine.
set block  [ord::get_db_block]
set facing {}
foreach slice [macros_of_master $partition_master] {
  lassign [lmap value [list [[$slice getBBox] xMin] [[$slice getBBox] yMin] [[$slice getBBox] yMax]] {um $value}] x1 y1 y2
  set region [odb::dbRegion_create $block facing_[$slice getName]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu [expr {$x1 - $facing_band}]] [dbu $y1] [dbu [expr {$x1 - $macro_halo}]] [dbu $y2]
  set group [odb::dbGroup_create $region facing_[$slice getName]]
  set members [dict create]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[string match in_* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $slice && [is_flop $inst] && [[$other getMTerm] getName] in {D QN Q}} {
        dict set members [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $members {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  lappend facing $region $group
  puts "place: [llength [$group getInsts]] registers face [$slice getName]"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# The detailed placer takes a region for a fence, so the bands are released
# once global placement has set the facing registers in them.
foreach {region group} $facing {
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
stitch_scan_chains $scan_chains $scan_extended
save_stage 2_scan_chains

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# With ideal clocks the partitions' views count their own insertion delay
# into every arc, while the top's registers are clocked at zero. The tree
# will balance the two, so the partitions' clock pins are given that delay
# early until it is built.
set slice_view_lib  [lsearch -inline -glob $::env(LIB_FILES) *${partition_master}_slow.lib]
set slice_insertion [clock_tree_path_ps $slice_view_lib]
foreach slice [macros_of_master $partition_master] {
  set_clock_latency -$slice_insertion [get_pins [$slice getName]/$partition_clock_pin]
}
puts [format "place: partition clock pins %.1f ps early" $slice_insertion]

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose
save_stage 3_place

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
