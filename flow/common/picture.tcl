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

# Supply wires hide the cells at this scale
save_image \
  -resolution     $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file join $::env(RESULTS_DIR) $name.png]
