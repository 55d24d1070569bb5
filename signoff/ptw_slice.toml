# ============================================================================
# ptw_slice.toml : sign-off configuration of the walker slice
# ============================================================================

include = "signoff/ptw_slice.limits.toml"
design  = "designs/ptw_slice.json"

[files]
synth = "build/synth/ptw_slice/netlist.v"
def   = "build/layout/ptw_slice/6_final.def"
gds   = "build/layout/ptw_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ptw_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ptw_slice.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top takes 60% of the period on each boundary path, so the partition
# keeps 0.667 ns of external delay on every data port in both directions.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 8.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The slice is tested where it stands, so the top's context-table SRAM
# needs its model here too.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["sd_data[47]", "sd_data[48]", "sd_data[49]", "sd_data[50]", "sd_data[51]", "sd_data[52]",
          "sd_data[53]", "sd_data[54]", "sd_data[55]", "sd_data[56]", "sd_data[57]", "sd_data[58]",
          "sd_data[59]", "sd_data[60]", "sd_data[61]", "sd_data[62]"]
reason = "sd_data is the low 63 bits of the invalidation word; its sequence field serves the ports' acknowledgments and not the slice's compare"
