# ============================================================================
# picture.tcl : layout picture of a level at one stage
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
set name  [expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : $::env(DESIGN)}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
read_def [file join $::env(RESULTS_DIR) $stage.def]

# Supply wires hide the cells at this scale. With PICTURE_HIGHLIGHT, the
# instances whose names match it are highlighted, and the signal wires are
# left out so that the cells stand out.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  set count [select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0]
  puts "picture: $count instances matching $::env(PICTURE_HIGHLIGHT) highlighted"
  if {$count == 0} {
    error "picture: no instance matches $::env(PICTURE_HIGHLIGHT)"
  }
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  set die [[ord::get_db_block] getDieArea]
  lappend options -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}
save_image -resolution $resolution {*}$options [file join $::env(RESULTS_DIR) $name.png]

# The GUI's session, which highlighting needs, does not end by itself.
exit
