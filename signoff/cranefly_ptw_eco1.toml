# ============================================================================
# cranefly_ptw_eco1.toml : sign-off configuration of the top after ECO 1
# ============================================================================

include = ["signoff/cranefly_ptw.limits.toml", "signoff/cranefly_ptw_eco1.removed.toml"]
design  = "designs/cranefly_ptw_eco1.json"

[files]
synth = "build/eco1/synth/netlist.v"
def   = "build/eco1/layout/cranefly_ptw/6_final.def"
gds   = "build/eco1/layout/cranefly_ptw/6_final.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The ECO starts at the released top's routed database. The cells that it
# removes are listed in the included file, which the ECO stage writes.
[frozen]
start = "build/layout/cranefly_ptw/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Bounds from the ECO's plan in the Flow Library, section ECO 1
[[goal]]
figure = "cells_added"
max    = 640

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2000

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["req*_data[0]", "req*_data[1]", "req*_data[2]", "req*_data[3]", "req*_data[4]", "req*_data[5]",
          "req*_data[6]", "req*_data[7]", "req*_data[8]", "req*_data[9]", "req*_data[10]",
          "req*_data[11]"]
reason = "a request translates a page, so the byte offset in va bits 11 to 0 is not used"

[[allow]]
what   = "unread_input"
names  = ["req*_data[75]", "req*_data[76]", "req*_data[77]", "req*_data[78]", "req*_data[79]",
          "req*_data[80]", "req*_data[81]", "req*_data[82]", "req*_data[83]", "req*_data[84]",
          "req*_data[85]", "req*_data[86]", "req*_data[87]", "req*_data[88]", "req*_data[89]",
          "req*_data[90]", "req*_data[91]", "req*_data[92]", "req*_data[93]", "req*_data[94]",
          "req*_data[95]"]
reason = "bits 95 to 75 of a request are reserved and ignored"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast"]
reason = "every read is a single beat, so each R beat is the last"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one 32-byte beat of an INCR burst: ARLEN 0, ARSIZE 5, ARBURST 1"

[[allow]]
what   = "constant_output"
names  = ["inv_data[71]", "inv_data[72]", "inv_data[73]", "inv_data[74]", "inv_data[75]",
          "inv_data[76]", "inv_data[77]", "inv_data[78]", "inv_data[79]", "inv_data[80]",
          "inv_data[81]", "inv_data[82]", "inv_data[83]", "inv_data[84]", "inv_data[85]",
          "inv_data[86]", "inv_data[87]", "inv_data[88]", "inv_data[89]", "inv_data[90]",
          "inv_data[91]", "inv_data[92]", "inv_data[93]", "inv_data[94]", "inv_data[95]"]
reason = "bits 95 to 71 of the invalidation word are reserved and driven 0"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1_n", "u_core_reset.stage2_n", "u_core_ready_reset.stage1_n", "u_core_ready_reset.stage2_n"]
reason = "the core reset pin is asserted asynchronously and released through the two core reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_fabric_reset.stage1_n", "u_fabric_reset.stage2_n"]
reason = "the fabric reset pin, the AXI4 ARESETn, is asserted asynchronously and released through the fabric reset synchronizer"

# A pointer synchronizer is cleared while its side clears, which that side's
# pending flag and the other side's synchronized request decide.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_axi_rd.u_ar_fifo.write_gray", "u_axi_rd.u_ar_fifo.read_gray",
            "u_axi_rd.u_r_fifo.write_gray", "u_axi_rd.u_r_fifo.read_gray"]
gated_by = ["u_axi_rd.u_ar_fifo.write_pending", "u_axi_rd.u_ar_fifo.read_pending",
            "u_axi_rd.u_ar_fifo.u_sync_to_read.stage2[0]", "u_axi_rd.u_ar_fifo.u_sync_to_write.stage2[0]",
            "u_axi_rd.u_r_fifo.write_pending", "u_axi_rd.u_r_fifo.read_pending",
            "u_axi_rd.u_r_fifo.u_sync_to_read.stage2[0]", "u_axi_rd.u_r_fifo.u_sync_to_write.stage2[0]"]
reason   = "Gray-coded FIFO pointers, one bit changing a write or read"

[[crossing]]
scheme = "synchroniser"
from   = ["u_axi_rd.u_ar_fifo.write_sent_clear", "u_axi_rd.u_ar_fifo.write_sent_request",
          "u_axi_rd.u_ar_fifo.read_sent_clear", "u_axi_rd.u_ar_fifo.read_sent_request",
          "u_axi_rd.u_r_fifo.write_sent_clear", "u_axi_rd.u_r_fifo.write_sent_request",
          "u_axi_rd.u_r_fifo.read_sent_clear", "u_axi_rd.u_r_fifo.read_sent_request"]
reason = "registered level signals of the FIFOs' clearing handshake, each held until the other side has seen it for three cycles"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_rd.u_ar_fifo.gen_entry[*].word", "u_axi_rd.u_r_fifo.gen_entry[*].word"]
reason = "a FIFO word is read only once the synchronized write pointer has passed it, and is not written again before the synchronized read pointer has"
