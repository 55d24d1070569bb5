# ============================================================================
# pdn.tcl : cranefly_ptw power grid, M8 and M9 mesh fed at the bumps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Rails and M5 and M6 straps serve the spine's cells. M7 runs over the whole
# die and takes the partitions' M6 supply pins; M8 and M9 form the mesh that
# the bumps feed, one pair of straps every 6 um, so that every 16 um bump pad
# covers two or three straps of its net.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.20
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 1.20
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.400 -pitch 6.00 -offset 1.50
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.400 -pitch 6.00 -offset 1.50
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The drop analysis draws each partition's current at the middle of every M6
# supply pin, so the partitions get their own M7 straps, twice as dense as the
# spine's, with one pair astride the pins' middle.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 5.40 \
  -offset $partition_m7_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

define_pdn_grid -name contexts -macro -cells $context_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid contexts -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Supply bumps on a 50 um grid, the nets alternating along rows and columns.
# Each becomes a pin on the M9 straps of its net under its 16 um pad; bumps
# over the keep-out or off the die are left out. A site whose pad reaches into
# the corridor is dropped, because its bump would cover the switch's route on
# the pad layer there.
set bumps {
  { 25  25 VDD} { 75  25 VSS} {125  25 VDD} {175  25 VSS} {225  25 VDD} {275  25 VSS}
  { 25  75 VSS} { 75  75 VDD} {125  75 VSS} {175  75 VDD} {225  75 VSS} {275  75 VDD}
  { 25 125 VDD} { 75 125 VSS} {125 125 VDD} {175 125 VSS} {225 125 VDD} {275 125 VSS}
  { 25 175 VSS} { 75 175 VDD} {125 175 VSS} {175 175 VDD} {225 175 VSS} {275 175 VDD}
  { 25 225 VDD} { 75 225 VSS} {125 225 VDD} {175 225 VSS} {225 225 VDD} {275 225 VSS}
  { 25 275 VSS} { 75 275 VDD} {125 275 VSS} {175 275 VDD} {225 275 VSS} {275 275 VDD}
  { 25 325 VDD} { 75 325 VSS} {125 325 VDD} {175 325 VSS} {225 325 VDD} {275 325 VSS}
  { 25 375 VSS} { 75 375 VDD} {125 375 VSS} {175 375 VDD} {225 375 VSS} {275 375 VDD}
  { 25 425 VDD} { 75 425 VSS} {125 425 VDD} {175 425 VSS} {225 425 VDD} {275 425 VSS}
  { 25 475 VSS} { 75 475 VDD} {125 475 VSS} {175 475 VDD} {225 475 VSS} {275 475 VDD}
  { 25 525 VDD} { 75 525 VSS} {125 525 VDD} {175 525 VSS} {225 525 VDD} {275 525 VSS}
  { 25 575 VSS} { 75 575 VDD} {125 575 VSS} {175 575 VDD} {225 575 VSS} {275 575 VDD}
}

set block [ord::get_db_block]
set m9    [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  set supply_pin($name) $bterm
}
set half [expr {$bump_pad / 2}]
lassign $corridor cx1 cy1 cx2 cy2
set fed 0
set dropped {}
foreach bump $bumps {
  lassign $bump x y name
  set pad [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  lassign $pad px1 py1 px2 py2
  if {$px1 < $cx2 && $px2 > $cx1 && $py1 < $cy2 && $py2 > $cy1} {
    lappend dropped "$name at $x, $y"
    continue
  }
  lassign [lmap value $pad {dbu $value}] px1 py1 px2 py2
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
        continue
      }
      set x1 [expr {max($px1, [$wire xMin])}]
      set y1 [expr {max($py1, [$wire yMin])}]
      set x2 [expr {min($px2, [$wire xMax])}]
      set y2 [expr {min($py2, [$wire yMax])}]
      if {$x2 > $x1 && $y2 > $y1} {
        set bpin [odb::dbBPin_create $supply_pin($name)]
        odb::dbBox_create $bpin $m9 $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        incr fed
      }
    }
  }
}
puts "pdn: [llength $dropped] bump sites dropped in the corridor: [join $dropped {; }]"
puts "pdn: $fed bump pins on M9"
