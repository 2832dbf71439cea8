# ----------------------------------------------------------------------------
# cce_partition.toml
# Sign-off configuration of the partition level
# ----------------------------------------------------------------------------

include = ["signoff/cce_partition.limits.toml", "signoff/cce_partition.$variant.toml"]
name    = "cce_partition-$variant"
# The constraint audit of 147,000 cells outlasted its 60-minute time-out in
# run signoff-2: every tool's time-out is taken three times.
patience = 3

# The base revision, or with -D variant=eco the raw-fallback revision; the
# variant's file gives its design, files and frozen table.
[vars]
variant = "base"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cce_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cce_partition_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/sram/fakeram_256x128.v"]

# The top's index banks, in the bench that tests the partition where it stands
[[macro]]
name  = "fakeram_256x64"
model = ["models/sram/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["idx_rd_resp_record[50]", "idx_rd_resp_record[51]",
          "idx_rd_resp_record[52]", "idx_rd_resp_record[53]",
          "idx_rd_resp_record[54]", "idx_rd_resp_record[55]",
          "idx_rd_resp_record[56]", "idx_rd_resp_record[57]",
          "idx_rd_resp_record[58]", "idx_rd_resp_record[59]",
          "idx_rd_resp_record[60]", "idx_rd_resp_record[61]",
          "idx_rd_resp_record[62]", "idx_rd_resp_record[63]"]
reason = "the record's size3 field and reserved bits (specification section 2.5) are not needed to restore a group"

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
# GPU network: the top's 300 ps and its port buffer and wire
[[timing.port]]
name      = ["net_*"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

# Memory fabric: the top's 235 ps and its port buffer and wire
[[timing.port]]
name      = ["mf_*"]
modes     = ["func"]
input_ns  = [0.0, 0.295]
output_ns = [0.0, 0.295]

# Configuration bus and index, facing registers of the top
[[timing.port]]
name      = ["cfg_*", "idx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Reset from the top's synchronizer, which also clears mf_link_up at once
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.260]

# Scan chains in functional mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Scan shift: the top's 2000 ps and its longest scan route
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.300]
output_ns = [0.0, 2.300]

# Drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
