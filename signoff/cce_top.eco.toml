# ----------------------------------------------------------------------------
# cce_top.eco.toml
# Raw-fallback revision of the top level
# ----------------------------------------------------------------------------

design = "build/eco/src/designs/cce_top.json"

# The top's own logic is not patched, so its synthesized netlist is the base's.
[files]
synth = "build/synth/cce_top/cce_top.v"
def   = "build/eco/cce_top/final.def"
gds   = "build/eco/cce_top/final.gds"

# Hardened partition, from the partition's own layout
[[macro]]
name = "cce_partition"
lef  = "build/eco/cce_partition/abstract/cce_partition.lef"
gds  = "build/eco/cce_partition/final.gds"

[macro.lib]
slow    = "build/eco/cce_partition/abstract/cce_partition_SS.lib"
typical = "build/eco/cce_partition/abstract/cce_partition_TT.lib"
fast    = "build/eco/cce_partition/abstract/cce_partition_FF.lib"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# The ECO partition keeps its outline, pins and abstract, so every cell, wire
# and via of the top stays as in the base.
[frozen]
start  = "build/cce_top/final.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
