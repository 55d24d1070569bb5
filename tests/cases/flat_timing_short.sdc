# ============================================================================
# flat_timing_short.sdc : partition constraints with core_clk 400 ps short
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints ptw_slice.sdc]

create_clock -name core_clk -period [expr {$core_period - 400}] [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
