# ============================================================================
# settings.tcl : cranefly_ptw layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_margin         2.16
set row_height          0.27
set macro_grid          0.432
set partition_master    ptw_slice
set wide_channel        35.1
set channel             10.8
set spine_minimum       140.0
set keep_out_size       25.0

# The power map of the first top placement peaks along the wide channel over
# an SRAM column of both partitions, 69.552 um from the column's west edge.
set keep_out_offset     69.552

# The monitor's supply and signals enter the keep-out through a corridor to
# the nearest die edge, as wide as the keep-out is high.
set corridor_width      25.0
set corridor_edge       east
set context_master      fakeram_256x64
set context_inset       30.24
set context_gap         10.8
set macro_halo          1.08
set tap_distance        25
set facing_band         21.6
set pin_layers          {M4 M6}
set pin_layers_vertical {M5 M7}

# Edges of the port groups; the west edge holds the rest
set pin_groups {
  bottom {req* rsp*}
  top    {inv_* ack_*}
}
set west_middle {axi_* cfg_*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set bump_pitch          50.0
set bump_pad            16.0

# Offset of the partitions' M7 straps: a VSS and VDD pair then stands 0.544 um
# either side of the middle of the partition's supply pins, 63.72 um from its
# west edge.
set partition_m7_offset 3.776

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_swap_pattern   {DFFHQN SDFH}
set scan_enable_port    scan_en
# Chains 0 to 15 pass through the partitions and go on through the top's own
# core_clk flops, so that all 22 core_clk chains are of one length.
set scan_chains         {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21} fabric_clk {22 23}}
set scan_extended       {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set signal_layers       [split $::env(SIGNAL_LAYERS) -]
set clock_layers        [split $::env(CLOCK_LAYERS) -]
set place_density       0.50
set place_setup_margin  30
set partition_clock_pin core_clk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set sram_clock_pin      clk
set sram_clock_port     core_clk
set test_ports          {scan_en scan_mode}
set test_pin_buffer     BUFx4_ASAP7_75t_L
# Sign-off read 354 ps against 320 on the scan enable's leaves of one
# request pool after a margin of 20 at the clock tree alone.
set scan_slew_margin    30
set clock_wire_layer    M5
set clock_max_skew      40
set cts_setup_margin    20

# The fabric tree is delayed at its root until its mean register arrival is
# within half a delay cell of the core tree's.
array set balanced_clocks {early fabric_clk late core_clk}
set balance_cell        BUFx4_ASAP7_75t_L
set balance_tolerance   8

# The partition keeps its own hold margin for the flat top. The top's
# margin holds the 6 ps by which sign-off's extraction read hold worse than
# the flow's on the partition.
set hold_margin         10

# Mode shift's clocks, and its reset pins with the clock of each
set shift_clocks        {core_clk fabric_clk}
set shift_resets        {core_rst_n core_clk fabric_rst_n fabric_clk}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set route_setup_margin  10
# M1 to M4 are blocked over the context SRAMs, so the traffic from the west
# edge crosses them on M6 alone, which keeps its whole capacity; at 0.10 and
# 0.05 the gcells at their west edge stayed one or two tracks over. M3 keeps
# a little more for the vertical traffic of the spine's middle, where one
# edge stayed a track over at 0.20.
set layer_adjustments   {M2 0.20 M3 0.15 M4 0.10 M5 0.10 M6 0.00 M7 0.10}
set route_slack_floor   -25

# ----------------------------------------------------------------------------
# Detailed route and finish
# ----------------------------------------------------------------------------
set antenna_margin      10
set route_iterations    64
set fill_cells          {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
