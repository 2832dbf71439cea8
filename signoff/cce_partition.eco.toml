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
# pins, outline, clock tree and the place of every base cell stay. The new
# registers of field N and of each lane's thermometer of it join existing
# clock leaves.
[frozen]
start  = "build/cce_partition/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs.fallback_q*", "g_compress_lane*.u_lane.fallback_steps_q*"]
reason = "the FALLBACK registers are the change's new sinks on existing clock leaves of the free clock"
