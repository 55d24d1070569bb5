# ============================================================================
# handoff_model_slow_as_fast.sed : slow slice view renamed as the fast one
# ============================================================================

s/^library (ptw_slice_slow)/library (ptw_slice_fast)/
