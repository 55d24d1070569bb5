# ============================================================================
# wire_rc_nets.tcl : wire delay of the longest routed nets
# ============================================================================

set design     $::env(DESIGN)
set layout_dir $::env(LAYOUT_DIR)
set out_dir    $::env(OUT_DIR)
set net_count  $::env(NET_COUNT)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Routed layout and slow corner
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set database [file join $layout_dir $::env(ROUTED_STAGE).odb]
set spef     [file join $layout_dir 6_final.spef]
foreach input [list $database $spef $::env(RC_TCL)] {
  if {![file exists $input]} {
    error "wire_rc_nets: missing $input"
  }
}
read_db $database

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_TCL)

# ----------------------------------------------------------------------------
# Signal nets by routed length
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    continue
  }
  set drivers [sta::net_driver_pins $sta_net]
  set loads   [sta::net_load_pins $sta_net]
  if {[llength $drivers] != 1 || [llength $loads] == 0 || [sta::is_clock [lindex $drivers 0]]} {
    continue
  }
  lappend candidates [list [expr {double([$wire getLength]) / $dbu_per_um}] $net [lindex $drivers 0] $loads]
}
set selected [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$net_count - 1}]]
puts "wire_rc_nets: [llength $candidates] routed signal nets, [llength $selected] taken"
if {[llength $selected] < $net_count} {
  error "wire_rc_nets: only [llength $selected] routed signal nets, wanted $net_count"
}

# ----------------------------------------------------------------------------
# Routed length by layer and vias by cut
# ----------------------------------------------------------------------------
proc cut_name {via} {
  return "V[[$via getBottomLayer] getRoutingLevel]"
}

proc wire_usage {wire} {
  set usage [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict incr usage [cut_name $via]
    } else {
      set layer [[$shape getTechLayer] getName]
      set length [expr {double([$shape getLength]) / $::dbu_per_um}]
      dict set usage $layer [expr {[dict exists $usage $layer] ? [dict get $usage $layer] + $length : $length}]
    }
  }
  return $usage
}

set usage [dict create]
foreach entry $selected {
  set net [lindex $entry 1]
  dict set usage [$net getName] [wire_usage [$net getWire]]
}

# ----------------------------------------------------------------------------
# Wire delay, driver to the worst sink
# ----------------------------------------------------------------------------

# Each sink's wire delay is the larger of rise and fall on the late side; the
# net's figure is its worst sink.
proc worst_wire_delay {driver loads} {
  set worst 0.0
  set worst_sink ""
  foreach load $loads {
    foreach edge [get_timing_edges -from $driver -to $load] {
      foreach property {delay_max_rise delay_max_fall} {
        set delay [get_property $edge $property]
        if {$delay > $worst} {
          set worst $delay
          set worst_sink [get_full_name $load]
        }
      }
    }
  }
  return [list $worst $worst_sink]
}

proc record_delays {source} {
  foreach entry $::selected {
    lassign $entry length net driver loads
    dict set ::delays [$net getName] $source [worst_wire_delay $driver $loads]
  }
}

set delays [dict create]

estimate_parasitics -global_routing -spef_file [file join $out_dir estimate_global_route.spef]
record_delays global_route

estimate_parasitics -placement -spef_file [file join $out_dir estimate_placement.spef]
record_delays placement

# ----------------------------------------------------------------------------
# Global-route length by layer and vias by cut
# ----------------------------------------------------------------------------

# One estimate a layer, with 1 fF/um on that layer, 1 ohm on the cut above it
# and nothing elsewhere, so that each net's capacitance in the file is its
# global-route length on the layer and its resistance the cut count.
set levels {}
set top_level 0
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level == 0 || ![string match M* [$layer getName]]} {
    continue
  }
  lappend levels $level
  foreach name [dict keys $usage] {
    if {[dict exists $usage $name [$layer getName]]} {
      set top_level [expr {max($top_level, $level)}]
      break
    }
  }
}
set unit_dir [file join $out_dir global_route_layers]
file mkdir $unit_dir
foreach level [lrange $levels 0 [expr {$top_level - 1}]] {
  foreach other $levels {
    set_layer_rc -layer M$other -resistance 0 -capacitance [expr {$other == $level ? 1.0 : 0.0}]
    if {$other < [lindex $levels end]} {
      set_layer_rc -via V$other -resistance [expr {$other == $level ? 0.001 : 0.0}]
    }
  }
  estimate_parasitics -global_routing -spef_file [file join $unit_dir M$level.spef]
}

read_spef $spef
record_delays extracted

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set layers {}
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0 && [string match M* [$layer getName]]} {
    lappend layers [$layer getName]
    lappend cuts "V[$layer getRoutingLevel]"
  }
}
set cuts [lrange $cuts 0 end-1]

set table [open [file join $out_dir nets.tsv] w]
puts $table [join [concat net length_um loads global_route_ps placement_ps extracted_ps worst_sink $layers $cuts] "\t"]
foreach entry $selected {
  lassign $entry length net driver loads
  set name [$net getName]
  set row [list $name [format %.3f $length] [llength $loads]]
  foreach source {global_route placement extracted} {
    lappend row [format %.4f [lindex [dict get $delays $name $source] 0]]
  }
  lappend row [lindex [dict get $delays $name extracted] 1]
  set net_usage [dict get $usage $name]
  foreach key [concat $layers $cuts] {
    if {[dict exists $net_usage $key]} {
      lappend row [format %.3f [dict get $net_usage $key]]
    } else {
      lappend row 0
    }
  }
  puts $table [join $row "\t"]
}
close $table
puts "wire_rc_nets: wrote [file join $out_dir nets.tsv]"
