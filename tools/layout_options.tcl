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

# Inputs of one gate that carry the same signal are timed one by one, as
# OpenSTA times them. laypnr otherwise adds the delay of inputs that switch
# together, which sign-off does not charge.
proc time_inputs_apart {} {
  set_joint_inputs 0
}
