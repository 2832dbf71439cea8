# =============================================================================
# notch_route.tcl
# Chip nets routed to the top's notch pins
# =============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set out       $::env(NOTCH_DIR)
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TOP_LEF)
read_verilog tests/handoff/notch_chip.v
link_design notch_chip

# -----------------------------------------------------------------------------
# Chip die and the top
# -----------------------------------------------------------------------------
# The top stands 8.64 um inside the die, a multiple of every track pitch and
# of the row height, so that its pins stay on the chip's tracks.
initialize_floorplan -site asap7sc7p5t -die_area {0 0 1010 490} -core_area {0 0 1010 490}
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_top -location {8.64 8.64} -orientation R0

# -----------------------------------------------------------------------------
# Ports beyond the notch
# -----------------------------------------------------------------------------
place_pin -pin_name partition0_write_data   -layer M5 -location {650 490}  -force_to_die_boundary
place_pin -pin_name clk                     -layer M5 -location {700 490}  -force_to_die_boundary
place_pin -pin_name partition2_write_valid  -layer M5 -location {720 490}  -force_to_die_boundary
place_pin -pin_name partition2_write_credit -layer M5 -location {740 490}  -force_to_die_boundary
place_pin -pin_name partition2_read_data    -layer M5 -location {760 490}  -force_to_die_boundary
place_pin -pin_name partition3_write_data   -layer M4 -location {1010 400} -force_to_die_boundary

# -----------------------------------------------------------------------------
# Routes
# -----------------------------------------------------------------------------
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $out/route_drc.rpt

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    error "notch: net [$net getName] is not routed"
  }
  incr routed
}
set text [open $out/route_drc.rpt]
set violations [regexp -all {violation type} [read $text]]
close $text
if {$routed != 6 || $violations} {
  error "notch: $routed nets routed, $violations router violations"
}
puts "notch: $routed nets routed to the notch pins, 0 router violations"
