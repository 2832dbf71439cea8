# ----------------------------------------------------------------------------
# cce_top.base.toml
# Base revision of the top level
# ----------------------------------------------------------------------------

design = "designs/cce_top.json"

[files]
synth = "build/synth/cce_top/cce_top.v"
def   = "build/cce_top/final.def"
gds   = "build/cce_top/final.gds"

# Hardened partition, from the partition's own layout
[[macro]]
name = "cce_partition"
lef  = "build/cce_partition/abstract/cce_partition.lef"
gds  = "build/cce_partition/final.gds"

[macro.lib]
slow    = "build/cce_partition/abstract/cce_partition_SS.lib"
typical = "build/cce_partition/abstract/cce_partition_TT.lib"
fast    = "build/cce_partition/abstract/cce_partition_FF.lib"
