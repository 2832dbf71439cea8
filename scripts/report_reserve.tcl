# =============================================================================
# report_reserve.tcl
# Setup reserve into the lanes' size and mode registers
# =============================================================================

# Run from the project root with LEVEL=cce_partition, STAGE (a saved stage,
# default 6_repair), RESERVE_PS (the required reserve, default 250) and SPEF
# (optional, the extracted parasitics of a routed stage).
source flow/common.tcl

set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_repair"}]
set reserve [expr {[info exists ::env(RESERVE_PS)] ? $::env(RESERVE_PS) : 250.0}]

open_stage $stage
# The routed layout is judged on its extracted parasitics (SPEF), a placement
# on estimates.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Registers of the C4 stage and their centre copies
# -----------------------------------------------------------------------------
set patterns {
  g_compress_lane*.u_lane.mode_q*
  u_packer.size_copy_q*
  u_packer.mode_copy_q*
}
set endpoints {}
foreach pattern $patterns {
  set found [get_pins -quiet "$pattern/D"]
  if {[llength $found] == 0} {
    puts "ERROR: no register matches $pattern"
    exit 1
  }
  lappend endpoints {*}$found
}

# -----------------------------------------------------------------------------
# Worst slack
# -----------------------------------------------------------------------------
set worst 1e9
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    puts "ERROR: no setup slack at [get_full_name $pin]"
    exit 1
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}

puts [format "reserve: %d endpoints, worst setup slack %.1f ps at %s, required %.1f ps" \
        [llength $endpoints] $worst $worst_pin $reserve]
report_checks -path_delay max -to [get_pins $worst_pin] -format full
if {$worst < $reserve} {
  puts "FAIL reserve below $reserve ps"
  exit 1
}
puts "PASS reserve"
