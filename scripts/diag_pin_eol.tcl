# =============================================================================
# diag_pin_eol.tcl
# Diagnostic: the router's rule checker on a small box of the routed top
# =============================================================================
# Reads the kit's LEFs, the partition's abstract (DIAG_LEF) and the top's
# routed DEF (DIAG_DEF), and runs the router's rule checker on one box
# (DIAG_BOX, in um: x0 y0 x1 y1). Prints each marker and a count by type.
# It reproduces, in a case of a few square microns, the end-of-line markers
# that the sign-off command's routing check reads where the top's wires end on
# the partitions' pins. It is a diagnostic and judges nothing: the sign-off
# command's routing check stays the check (runs/README.rst, section 2.53).
#
# Environment: FLOW_HOME, DIAG_LEF, DIAG_DEF, DIAG_BOX, DIAG_OUT (report file)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$ram.lef
}
read_lef $::env(DIAG_LEF)
read_def $::env(DIAG_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [lmap v $::env(DIAG_BOX) { expr {round($v * $dbu)} }]
puts "DIAG box $::env(DIAG_BOX) um, abstract $::env(DIAG_LEF)"

# The checker builds its own grid of global-routing cells when there is none
if {[$block getGCellGrid] eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
  set die [$block getDieArea]
  set step [expr {17 * $dbu / 7}]
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}
drt::check_drc -box $box -output_file $::env(DIAG_OUT) -marker_name diag

set category [$block findMarkerCategory diag]
set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "DIAG markers $count"
set text [open $::env(DIAG_OUT)]
set types [dict create]
foreach line [split [read $text] "\n"] {
  if {[regexp {violation type: (.*)} $line -> type]} { dict incr types [string trim $type] }
}
close $text
dict for {type n} $types { puts "DIAG type $type $n" }
puts "DIAG done"
