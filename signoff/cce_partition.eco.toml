# ----------------------------------------------------------------------------
# cce_partition.eco.toml
# Raw-fallback revision of the partition level
# ----------------------------------------------------------------------------

design = "build/eco/src/designs/cce_partition.json"

[files]
synth = "build/eco/synth/cce_partition/cce_partition.v"
def   = "build/eco/cce_partition/final.def"
gds   = "build/eco/cce_partition/final.gds"
