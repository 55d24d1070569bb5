# ============================================================================
# handoff_pins_moved.sed : one slice pin off its layer, one renamed
# ============================================================================

/^  PIN in_valid$/,/^  END in_valid$/s/LAYER M4 ;/LAYER M5 ;/
s/^  PIN slot_req$/  PIN slot_request/
s/^  END slot_req$/  END slot_request/
