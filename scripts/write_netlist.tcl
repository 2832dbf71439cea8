# =============================================================================
# write_netlist.tcl
# Verilog netlist written from a saved stage
# =============================================================================

# Run from the project root with LEVEL, STAGE (default 6_repair), OUT (the
# Verilog file) and optionally BUILD_DIR (default build/LEVEL).
set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set stage     [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_repair"}]
set out       $::env(OUT)

read_db $build_dir/$stage.odb

set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "ERROR: $build_dir/$stage.odb holds [$block getName], not $level"
  exit 1
}

file mkdir [file dirname $out]
write_verilog $out
puts [format "netlist: %s, %d instances, from %s" $out [llength [$block getInsts]] $stage]
