# ============================================================================
# unmatched.sdc : a constraint on a port that the design lacks
# ============================================================================

set_input_delay -clock core_clk 100 [get_ports no_such_port]
