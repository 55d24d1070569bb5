# ============================================================================
# handoff_views.tcl : abstract and one corner's timing view of a level
# ============================================================================

source [file join $::env(FLOW_DIR) common setup.tcl]
set ::clock_tree_built 1
read_db $::env(VIEW_ODB)
read_constraints
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Clock and slack of the session, for the record
# ----------------------------------------------------------------------------
set corner $::env(VIEW_CORNER)
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A keep-out, and the corridor that leads to it from the die edge, is a
# placement blockage with an obstruction of the same box on every routing
# layer.
proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc keep_outs {} {
  set block [ord::get_db_block]
  set layers 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      incr layers
    }
  }
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [box_of [$blockage getBBox]]
    set covered 0
    foreach obstruction [$block getObstructions] {
      if {[box_of [$obstruction getBBox]] eq $box} {
        incr covered
      }
    }
    if {$covered == $layers} {
      lappend boxes [lmap value $box {um $value}]
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}
}

# Cells and supply wires in a box. Signal wires are kept out by the
# obstructions, which the router honours.
proc shapes_in {box_um} {
  set block [ord::get_db_block]
  set box [lmap value $box_um {dbu $value}]
  set found 0
  foreach inst [$block getInsts] {
    incr found [overlaps $box [box_of [$inst getBBox]]]
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        incr found [overlaps $box [box_of $wire]]
      }
    }
  }
  return $found
}

# The abstract covers every layer whole, so each keep-out is cut out of its
# obstructions again, leaving the hole in which the switch places its monitor
# and the corridor through which it wires it.
proc open_keep_outs {lef_file} {
  set holes [keep_outs]
  foreach hole $holes {
    set inside [shapes_in $hole]
    if {$inside} {
      error "handoff_views: $inside shapes of the layout lie in the keep-out $hole"
    }
  }
  set handle [open $lef_file]
  set lines [split [read $handle] \n]
  close $handle
  set out {}
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set pieces [list [list $x1 $y1 $x2 $y2]]
      foreach hole $holes {
        set cut {}
        foreach piece $pieces {
          lassign $piece px1 py1 px2 py2
          lassign $hole hx1 hy1 hx2 hy2
          if {![overlaps $piece $hole]} {
            lappend cut $piece
            continue
          }
          foreach candidate [list \
              [list $px1 $py1 $hx1 $py2] [list $hx2 $py1 $px2 $py2] \
              [list [expr {max($px1, $hx1)}] $py1 [expr {min($px2, $hx2)}] $hy1] \
              [list [expr {max($px1, $hx1)}] $hy2 [expr {min($px2, $hx2)}] $py2]] {
            lassign $candidate cx1 cy1 cx2 cy2
            if {$cx2 > $cx1 && $cy2 > $cy1} {
              lappend cut $candidate
            }
          }
        }
        set pieces $cut
      }
      foreach piece $pieces {
        lappend out "${indent}RECT  [join [lmap value $piece {format %.3f $value}] { }] ;"
      }
    } else {
      lappend out $line
    }
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "handoff_views: [llength $holes] keep-out and corridor boxes left open in $lef_file: $holes"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  open_keep_outs $::env(VIEW_LEF)
}
puts "handoff_views: $design $corner -> $::env(VIEW_LIB)"
