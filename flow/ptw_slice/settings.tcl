# ============================================================================
# settings.tcl : ptw_slice layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core was sized at RTL freeze for 54% starting utilization, and later
# RTL keeps that outline, since the top's column is built on it
set target_utilization  0.54
set core_outline        {123.12 117.936}
set core_margin         2.16
set row_height          0.27
set macro_grid          0.432
set sram_master         fakeram_256x128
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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set sram_clock_pin      clk
set sram_clock_port     core_clk
set scan_enable_buffer  BUFx4_ASAP7_75t_L
set scan_slew_margin    20
set clock_wire_layer    M5
set clock_max_skew      30
set cts_setup_margin    20

# The SRAMs' 50 ps hold is in their Liberty. The margin on top of it holds
# the 5 ps that the block loses inside the flat top, and the 6 ps by which
# sign-off's extraction read hold worse than the flow's.
set hold_margin         15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set route_setup_margin  10

# Global use is near 15%, but one spot north of the slot between ways 1 and
# 2 kept an edge or two over capacity on M2 at 0.30 and on M4 at 0.20, so the
# horizontal layers keep less in hand there; M5 already loses tracks to straps.
set layer_adjustments   {M2 0.20 M3 0.20 M4 0.10 M5 0.10 M6 0.10}
set route_slack_floor   -25

# ----------------------------------------------------------------------------
# Detailed route and finish
# ----------------------------------------------------------------------------
set antenna_margin      10
set route_iterations    64
set fill_cells          {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
