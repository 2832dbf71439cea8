# ----------------------------------------------------------------------------
# cce_partition.eco.toml
# Raw-fallback revision of the partition level
# ----------------------------------------------------------------------------

design = "build/eco/src/designs/cce_partition.json"

[files]
synth = "build/eco/synth/cce_partition/cce_partition.v"
def   = "build/eco/cce_partition/final.def"
gds   = "build/eco/cce_partition/final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# The raw-fallback change is made on the base's routed database: the ports,
# pins, outline, clock tree and the place of every base cell stay. Fill is
# placed again around the new cells, and the three new registers of field N
# join existing clock leaves.
[frozen]
start  = "build/cce_partition/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs.fallback_q*", "FILLER_*"]
reason = "the FALLBACK registers are the change's new sinks on existing clock leaves, and fill cells carry no logic and are placed again after the new cells"
