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
# The ECO partition keeps its outline, pins and abstract, so the top keeps
# every cell, wire and via of the base. Its DEF is the base's byte for byte,
# which the sign-off command refuses as a start ("frozen.start is the final
# layout itself"), so the table starts from the base's netlist and keeps
# what a netlist shows; make eco-top compares the DEFs.
[frozen]
start  = "build/cce_top/final.v"
keep   = ["ports", "netlist", "clock_tree"]
