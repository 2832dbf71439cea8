# =============================================================================
# flat_session.tcl
# Both levels' netlists linked, constrained and annotated
# =============================================================================

# Sourced by the flat checks after flow/common.tcl, with env_value, need_file
# and flat_dir set. Reads TOP_NETLIST and PARTITION_NETLIST (default the
# files written in flat_dir), TOP_SPEF and PARTITION_SPEF (else the
# estimates), MODE (func or shift), CORNER and CLOCKS (propagated or ideal,
# default propagated with SPEF files only). Leaves partitions, parasitics and
# clocks set for the caller.

# -----------------------------------------------------------------------------
# Inputs of the timing session
# -----------------------------------------------------------------------------
set mode              [env_value MODE func]
set sdc               constraints/cce_top_$mode.sdc
set top_netlist       [env_value TOP_NETLIST $flat_dir/cce_top.v]
set partition_netlist [env_value PARTITION_NETLIST $flat_dir/cce_partition.v]
set top_spef          [env_value TOP_SPEF ""]
set partition_spef    [env_value PARTITION_SPEF ""]

if {($top_spef eq "") != ($partition_spef eq "")} {
  puts "ERROR: TOP_SPEF and PARTITION_SPEF are given together or not at all"
  exit 1
}
if {$top_spef eq ""} {
  set top_spef       $flat_dir/cce_top_estimated.spef
  set partition_spef $flat_dir/cce_partition_estimated.spef
  set parasitics     "estimated from the placement of each level, not extracted"
  set clocks         [env_value CLOCKS ideal]
} else {
  set parasitics     "extracted"
  set clocks         [env_value CLOCKS propagated]
}
if {$clocks ni {propagated ideal}} {
  puts "ERROR: CLOCKS is propagated or ideal, not $clocks"
  exit 1
}
foreach {path what} [list $sdc constraints $top_netlist "the top netlist" $partition_netlist "the partition netlist" \
                          $top_spef "the top parasitics" $partition_spef "the partition parasitics"] {
  need_file $path $what
}

# -----------------------------------------------------------------------------
# Libraries of one corner
# -----------------------------------------------------------------------------
# The SRAM views of both levels are read, and never the partition's own
# timing view, since the partition is linked from its netlist.
set sram_libs {}
foreach settings_level {cce_partition cce_top} {
  source flow/settings/$settings_level.tcl
  foreach lib $design(macro_libs) {
    if {[string match fakeram* [file tail $lib]]} {
      lappend sram_libs [string map [list CORNER $corner] $lib]
    }
  }
}
set libraries [concat [kit_liberty_files $corner] [lsort -unique $sram_libs]]
foreach lib $libraries {
  need_file $lib "the Liberty file"
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Hierarchical design
# -----------------------------------------------------------------------------
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier cce_top

# Linking gives every copy after the first a module of its own, named after
# the instance (cce_partition_u_partition_1 and so on).
set partitions {}
foreach child [[[ord::get_db_block] getTopModule] getChildren] {
  if {[string match cce_partition* [[$child getMaster] getName]]} {
    lappend partitions [$child getName]
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] == 0} {
  puts "ERROR: no cce_partition instance in $top_netlist"
  exit 1
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc

# The top's constraints derate only its own SRAMs, because the partitions are
# blocks to them. The partitions' SRAMs have the same typical-only views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Parasitics by hierarchy path
# -----------------------------------------------------------------------------
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}

# The port budgets' reference register is picked on the wires loaded when the
# constraints are read, so they are read again on the extracted ones, as
# sign-off reads them.
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
