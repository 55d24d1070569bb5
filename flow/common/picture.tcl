# ============================================================================
# picture.tcl : layout picture of a placed level
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def [file join $::env(RESULTS_DIR) 3_place.def]

# Supply wires hide the cells at this scale
save_image \
  -resolution     0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file join $::env(RESULTS_DIR) $::env(DESIGN).png]
