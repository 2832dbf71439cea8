# ----------------------------------------------------------------------------
# cce_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include        = ["signoff/cce_top.limits.toml", "signoff/cce_top.$variant.toml"]
name           = "cce_top-$variant"
related_clocks = [["clk", "axi_clk"]]
# The top's GDS holds four routed partitions: every tool's time-out is taken
# four times.
patience       = 4

# The base revision, or with -D variant=eco the raw-fallback revision; the
# variant's file gives its design, files, partition views and frozen table.
[vars]
variant = "base"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cce_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cce_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["models/sram/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/sram/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is 32 bits wide at a 4-byte aligned address, so the byte offset is not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "the AXI4-Lite protection signals are ignored, as the interface specification states"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains, which the RTL leaves tied low"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Scan chains in functional mode, where they carry no data
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "both resets assert asynchronously at their pins and are released through a cce_reset_sync in every clock domain that uses them"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets while the chains shift"
