# ptw_slice: the walker slice, one hardened partition placed four times.
# Limits from the specification of Cranefly-PTW. Port budgets of the
# partition are the project's own and are set in its configuration.

kind = "block"
kit  = "asap7"

# planned 12,000 cells: trial synthesis at the largest accepted walker count
# (12) gives about 11,400, not the 24,000 first estimated; ceiling at twice that
cells = 24000

[limits]
# static drop of 3% per rail, shared as 1% here and 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[power]
# SRAM power that the drop analysis assumes
macro_mw.fakeram_256x128 = 3.0

# Outline at RTL freeze: 127.44 x 122.26 um from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 15600
