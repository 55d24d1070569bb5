# ============================================================================
# layout_options.tcl : laypnr options beyond OpenROAD's own
# ============================================================================

# Skew bound of laypnr's tree builder, which otherwise spends skew on timing
proc tree_skew_options {max_skew} {
  return [list -max_skew $max_skew]
}

# laypnr's setup repair in steps that change a few cells at a time
proc narrow_setup_options {} {
  return [list -few_cells]
}
