# ============================================================================
# cranefly_ptw.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/cranefly_ptw.limits.toml"
design  = "designs/cranefly_ptw.json"

[files]
synth = "build/synth/cranefly_ptw/netlist.v"
def   = "build/layout/cranefly_ptw/6_final.def"
gds   = "build/layout/cranefly_ptw/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cranefly_ptw.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cranefly_ptw.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan ports are timed in func too, with half a core period outside, because
# the partitions' chains pass through them.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 8.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "ptw_slice"
lef  = "build/layout/ptw_slice/ptw_slice.lef"
gds  = "build/layout/ptw_slice/6_final.gds"
lib  = { slow = "build/layout/ptw_slice/ptw_slice_slow.lib", fast = "build/layout/ptw_slice/ptw_slice_fast.lib", typical = "build/layout/ptw_slice/ptw_slice_typical.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"
