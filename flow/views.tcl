# =============================================================================
# views.tcl
# Abstract LEF and timing view of one corner
# =============================================================================

source flow/common.tcl

# The LEF takes the obstruction settings of the partition's abstract, so that
# a router outside still reaches the pins at the edge.
source_hook abstract

set ::clock_tree_built 1
read_db $build_dir/11_finish.odb
read_kit_liberty $corner
read_spef $build_dir/final.spef

# -----------------------------------------------------------------------------
# Constraints without driving cells
# -----------------------------------------------------------------------------
# The timing model would count a driving cell of the slow library into every
# arc, at every corner, so the view is written from a copy without it. The
# copy is read after the extracted wires, so that the port budgets' reference
# register is the one that the final timing picked.
set views $build_dir/views
file mkdir $views
set text [open $design(sdc)]
set lines [split [string map [list "\\\n" " "] [read $text]] "\n"]
close $text
set sdc_copy $views/[file rootname [file tail $design(sdc)]]_views.sdc
set copy [open $sdc_copy w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# The LEF does not depend on the corner, so only the slow session writes it.
# The layers of an L-shaped die are closed up to the box, over the pins on
# the notch edges (4,441 of them on route-11a), so such a die also gets every
# shape as drawn, and scripts/notch_lef.py opens the notch from the two.
if {$corner eq "SS"} {
  if {[llength [[[ord::get_db_block] getDieAreaPolygon] getPoints]] == 4} {
    write_abstract_lef {*}[tool_options write_abstract_lef] $views/$level.lef
  } else {
    write_abstract_lef {*}[tool_options write_abstract_lef] $views/${level}_closed.lef
    write_abstract_lef -bloat_factor 0 $views/${level}_drawn.lef
  }
}
