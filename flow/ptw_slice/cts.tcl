# ============================================================================
# cts.tcl : ptw_slice clock tree and timing repair after it
# ============================================================================

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join $::env(FLOW_DIR) common scan.tcl]
read_stage 3_place

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Input buffers and scan enable tree
# ----------------------------------------------------------------------------

# Some inputs reach logic ahead of their boundary register, and sign-off wants
# a buffer at every port that switches.
buffer_ports -inputs

# The port buffers leave out scan_en, and so does every repair while the
# modes hold it constant: the timer then sees no edge on its tree, whose slew
# sign-off still judges. The pin gets one buffer, and the tree is repaired
# with the constant lifted until the constraints are read again.
insert_buffer \
  -buffer_cell $scan_enable_buffer \
  -net         $scan_enable_port \
  -buffer_name scan_enable \
  -net_name    scan_enable
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design -slew_margin $scan_slew_margin
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked apart
# from the registers that feed and read them. Their clock pins leave the net
# for the build and join the register tree afterwards.
set srams [macros_of_master $sram_master]
foreach sram $srams {
  [$sram findITerm $sram_clock_pin] disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
  -root_buf $::env(CLOCK_ROOT_CELL) \
  -buf_list $::env(CLOCK_CELLS) \
  {*}[tree_skew_options $clock_max_skew]
report_cts

# Each SRAM gets a buffer at its clock pin, beside the leaf buffer that lies
# nearest to the pin and on the same input net, so that it is clocked with
# the registers around it.
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  lassign [pin_center $pin] x y
  set leaf [nearest_leaf_buffer $x $y $sram_clock_port]
  $pin connect [[$leaf findITerm A] getNet]
  insert_buffer \
    -buffer_cell [[$leaf getMaster] getName] \
    -load_pins   [get_pins [$sram getName]/$sram_clock_pin] \
    -location    [list [expr {[um $x] - 2 * $macro_halo}] [um $y]] \
    -buffer_name sram_clock \
    -net_name    sram_clock
  puts "cts: [$sram getName] clocked beside [$leaf getName]"
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------

# The chains were stitched by place before the tree existed, so links ran
# between far branches and missed hold in mode shift. They are stitched
# again in the tree's order, with the same ports and lengths.
stitch_scan_chains $scan_chains {} clock_tree
write_chain_lengths [file join $results_dir scan_chains.tcl] $scan_chains

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays now count from the registers' mean clock arrival, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
read_constraints

# The constraints' wire values hold the kit's clock wire, so the tree's own
# layer is set again.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_corner_slacks 4_cts_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
save_stage 4_cts

estimate_parasitics -placement
report_clock_skew
report_corner_slacks 4_cts
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area
puts [format "cts: utilization %.1f%%" [core_utilization_pct]]
