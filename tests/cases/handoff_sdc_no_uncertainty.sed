# ============================================================================
# handoff_sdc_no_uncertainty.sed : written SDC without its setup uncertainty
# ============================================================================

/^set_clock_uncertainty -setup /d
