# ============================================================================
# wire_rc_guides.tcl : route guides or routed wires of chosen nets
# ============================================================================

set kind     $::env(KIND)
set database [file join $::env(LAYOUT_DIR) $::env(STAGE).odb]
set nets     $::env(NETS)
set out      $::env(OUT)

if {$kind ni {guides wires}} {
  error "wire_rc_guides: KIND must be guides or wires, not $kind"
}
foreach input [list $database $nets] {
  if {![file exists $input]} {
    error "wire_rc_guides: missing $input"
  }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $database

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets of the wire RC table
# ----------------------------------------------------------------------------
set table [open $nets]
if {[lindex [split [gets $table] "\t"] 0] ne "net"} {
  error "wire_rc_guides: $nets has no header line"
}
set names {}
while {[gets $table line] >= 0} {
  lappend names [lindex [split $line "\t"] 0]
}
close $table
if {![llength $names]} {
  error "wire_rc_guides: $nets lists no nets"
}

# ----------------------------------------------------------------------------
# Grid and layers
# ----------------------------------------------------------------------------
set file [open $out w]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "wire_rc_guides: $database has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts $file "# stage $::env(STAGE)"
puts $file "# dbu_per_um [$block getDbUnitsPerMicron]"
puts $file "# gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    puts $file "# layer [$layer getName] [$layer getRoutingLevel] [$layer getDirection]"
  }
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
set rows 0
if {$kind eq "guides"} {
  puts $file [join {net layer x_min y_min x_max y_max pin} "\t"]
} else {
  puts $file [join {net layer x_min y_min x_max y_max} "\t"]
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "wire_rc_guides: net $name is not in $database"
  }

  # Guides as the detailed router reads them from the database, each marked
  # when it belongs to a pin's stack
  if {$kind eq "guides"} {
    set guides [$net getGuides]
    if {![llength $guides]} {
      error "wire_rc_guides: net $name has no guides in $database"
    }
    foreach guide $guides {
      set box [$guide getBox]
      puts $file [join [list $name [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                          [expr {[$guide isConnectedToTerm] ? 1 : 0}]] "\t"]
      incr rows
    }
    continue
  }

  # Routed wire segments, vias left out
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "wire_rc_guides: net $name has no routed wire in $database"
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    puts $file [join [list $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] "\t"]
    incr rows
  }
}

# The closing line lets the reader tell a whole table from a cut one.
puts $file "# end $rows rows"
close $file
puts "wire_rc_guides: [llength $names] nets, $rows $kind rows in $out"
