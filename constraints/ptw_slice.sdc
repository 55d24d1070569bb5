# ============================================================================
# ptw_slice.sdc : walker slice constraints, modes func and shift
# ============================================================================

# Sign-off sets SIGNOFF_MODE, and synthesis and layout read mode func.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "ptw_slice.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set core_period [dict get {func 1111 shift 10000} $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# scan_en selects the scan path and opens the clock gates: 0 in func, 1 in shift
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The way SRAMs have a typical view only, so their delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------

# The top takes 60% of the period on each boundary path, in both modes. Every
# port is registered inside the partition. core_rst_n is a synchronous reset
# from a top register, and slice_id is tied at the top.
source /opt/signoff/sdc.tcl
set core     [at_mean_arrival core_clk]
set boundary 667

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$core -max $boundary $inputs
set_input_delay  {*}$core -min 0         $inputs
set_output_delay {*}$core -max $boundary [all_outputs]
set_output_delay {*}$core -min 0         [all_outputs]
