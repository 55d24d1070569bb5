# ============================================================================
# settings.tcl : ptw_slice layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization  0.54
set core_margin         2.16
set row_height          0.27
set macro_grid          0.432
set sram_master         fakeram_256x128
set sram_slot_minimum   14.04
set macro_halo          0.54
set tap_distance        25
set pin_layers          {M4}
set pin_layers_vertical {M5}
set pin_side            left

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_layers         {M1 M2}
set strap_layers        {M5 M6}
set supply_pin_layer    M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_swap_pattern   {DFFHQN SDFH}
set scan_enable_port    scan_en
set scan_chains         {core_clk {0 1 2 3}}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set signal_layers       [split $::env(SIGNAL_LAYERS) -]
set clock_layers        [split $::env(CLOCK_LAYERS) -]
set place_density       0.50
