# cranefly_ptw: the top level with four ptw_slice partitions.
# Limits from the specification of Cranefly-PTW.

kind = "block"
kit  = "asap7"

# planned 44,000 cells of the top's own: the request pools sized for the hit
# throughput (48 entries a port) replace the four-entry queues of the first
# estimate of 15,000; ceiling at twice that
cells = 88000

[limits]
# static drop of 3% per rail, shared as 2% here and 1% in each partition
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
# SRAM power that the drop analysis assumes; a partition counts with its own run's
macro_mw.fakeram_256x64 = 1.5

[timing]
# crossings between core_clk and fabric_clk, one core_clk period
max_delay_ns = 1.111

# Clocks

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 1.333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets, mode func
# A request port's ready faces the same port logic as the responses, and a
# response port's ready the same as the requests.

[[timing.port]]
name      = "req*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.580]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 8.0

[[timing.port]]
name      = "rsp*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.580]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 8.0

[[timing.port]]
name      = "inv_*"
modes     = ["func"]
output_ns = [0.0, 0.610]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 8.0

[[timing.port]]
name      = "ack_*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 8.0

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 8.0

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 8.0

# Drivers and loads of the remaining ports, mode func

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# Port budgets, mode shift

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 8.0

# Throughput and latency of walk-cache hits, from the workload run

[[goal]]
figure = "bench_hit_translations_per_cycle"
min    = 3.95

[[goal]]
figure = "bench_hit_latency_cycles"
max    = 9

# Outline at RTL freeze: 275.18 x 550.37 um, four partitions in one column
[[goal]]
figure = "die_area_um2"
max    = 151500
