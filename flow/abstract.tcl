# =============================================================================
# abstract.tcl
# Partition LEF and timing view of one corner
# =============================================================================

source flow/common.tcl

set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : $abstract(source)}]
read_db $build_dir/$source.odb
read_kit_liberty $corner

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
source $platform/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level \
                   $views/${level}_$corner.lib
if {$corner eq [lindex $abstract(corners) 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
