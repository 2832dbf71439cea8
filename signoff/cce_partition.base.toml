# ----------------------------------------------------------------------------
# cce_partition.base.toml
# Base revision of the partition level
# ----------------------------------------------------------------------------

design = "designs/cce_partition.json"

[files]
synth = "build/synth/cce_partition/cce_partition.v"
def   = "build/cce_partition/final.def"
gds   = "build/cce_partition/final.gds"
