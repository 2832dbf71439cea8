# =============================================================================
# abstract.tcl
# Partition LEF and timing view of one corner
# =============================================================================

source flow/common.tcl
source_hook abstract

set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : $abstract(source)}]
read_db $build_dir/$source.odb
read_kit_liberty $corner

# Behind the tree the view carries the partition's insertion delay, and the
# clock pin's load is the root buffer alone.
set ::clock_tree_built [expr {[lindex [split $source _] 0] >= 7}]

# -----------------------------------------------------------------------------
# Constraints without driving cells
# -----------------------------------------------------------------------------
# A driving cell of the slow library would be counted into every arc of the
# view, at every corner, so the view is written from a copy without it.
set views $build_dir/abstract
file mkdir $views
set text [open $design(sdc)]
set lines [split [string map [list "\\\n" " "] [read $text]] "\n"]
close $text
set copy [open $views/[file rootname [file tail $design(sdc)]]_views.sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy
read_sdc $views/[file rootname [file tail $design(sdc)]]_views.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# The routed layout's extracted wires, else estimates from placement
if {$source eq "11_finish"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level \
                   $views/${level}_$corner.lib
if {$corner eq [lindex $abstract(corners) 0]} {
  # The hook says how the obstructions are drawn; the top's router must reach
  # the pins at the edge from outside (run route-2 lost them behind
  # obstructions that covered each layer whole).
  write_abstract_lef {*}[tool_options write_abstract_lef] $views/$level.lef
}
