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

# laypnr's per-net layer range, which its routers and repairs keep to
proc net_layer_range {nets layers} {
  if {[llength $nets] > 0} {
    set_net_routing -layers $layers $nets
  }
}
