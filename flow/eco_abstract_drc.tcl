# =============================================================================
# eco_abstract_drc.tcl
# The top's routes against a changed partition abstract
# =============================================================================

# Run from the project root with LEVEL=cce_top, BASE_DIR (the base top's
# build folder), PARTITION_LEF (the changed abstract), CHANGES (the obstruction
# shapes that differ, a line each, from scripts/compare_abstract.py) and
# BUILD_DIR for the report.
source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $design(macro_lefs) {
  read_lef [expr {[string match *cce_partition.lef $lef] ? $::env(PARTITION_LEF) : $lef}]
}
read_def $::env(BASE_DIR)/final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set text    [open $::env(CHANGES)]
set changes [split [string trim [read $text]] "\n"]
close $text

# -----------------------------------------------------------------------------
# Each changed shape in every copy of the partition
# -----------------------------------------------------------------------------
# The check covers the shape grown by 1 um, which is more than any spacing
# rule of the layers that the partition's obstructions use.
set out     [open $reports/eco_abstract_drc.rpt w]
set checked 0
set faults  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cce_partition"} continue
  set transform [$inst getTransform]
  foreach change $changes {
    lassign $change layer x1 y1 x2 y2
    set box [odb::Rect]
    $box init [expr {round(($x1 - 1.0) * $dbu)}] [expr {round(($y1 - 1.0) * $dbu)}] \
              [expr {round(($x2 + 1.0) * $dbu)}] [expr {round(($y2 + 1.0) * $dbu)}]
    $transform apply $box
    set report $reports/eco_abstract_drc_[incr checked].rpt
    drt::check_drc -output_file $report -box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set found [open $report]
    set count [regexp -all {violation type} [read $found]]
    close $found
    incr faults $count
    puts $out [format "%-14s %-3s %s: %d violations" [$inst getName] $layer \
                 [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / double($dbu)}] }] \
                 $count]
  }
}
puts $out "$checked areas checked, $faults violations"
close $out
if {!$checked} {
  error "eco abstract: no partition copy or no changed shape to check"
}
if {$faults} {
  error "eco abstract: $faults violations of the top's routes against the changed abstract"
}
puts "eco abstract: $checked areas checked, no violation"
