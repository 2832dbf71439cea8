# =============================================================================
# flat_timing.tcl
# Flat timing of the top across the partition hierarchy
# =============================================================================

# Run from the project root. With FLAT_PART set, one session writes the
# netlist and the placement estimate of one level (LEVEL, BUILD_DIR, STAGE)
# into FLAT_DIR. Without it, the timing session of scripts/flat_session.tcl
# is timed and reported.
source flow/common.tcl

set flat_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/checks/flat"}]
file mkdir $flat_dir

proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {![file readable $path]} {
    puts "ERROR: cannot read $what $path"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Netlist and estimate of one level
# -----------------------------------------------------------------------------
if {[env_value FLAT_PART ""] ne ""} {
  set stage [env_value STAGE 6_repair]
  need_file $build_dir/$stage.odb "the stage"
  if {[catch {read_db $build_dir/$stage.odb} message]} {
    puts "ERROR: cannot open $build_dir/$stage.odb: $message"
    exit 1
  }

  # The estimate needs only the wire values and layers of the level, so the
  # partition's timing view is not read at the top.
  foreach lib [kit_liberty_files $corner] {
    read_liberty $lib
  }
  foreach lib $design(macro_libs) {
    if {[string match fakeram* [file tail $lib]]} {
      read_liberty [string map [list CORNER $corner] $lib]
    }
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $design(clock_wire_layer)
  set_routing_layers -signal $design(min_layer)-$design(max_layer) \
                     -clock $design(min_clock_layer)-$design(max_layer)

  # Taps and fillers have no timing view and are left out of the netlist.
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $flat_dir/$level.v
  estimate_parasitics -placement -spef_file $flat_dir/${level}_estimated.spef
  puts "wrote $flat_dir/$level.v and $flat_dir/${level}_estimated.spef from $build_dir/$stage.odb"
  exit 0
}

# -----------------------------------------------------------------------------
# Timing session
# -----------------------------------------------------------------------------
source scripts/flat_session.tcl

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts "Flat timing of cce_top, mode $mode, corner $corner, clocks $clocks"
puts "  partitions  [llength $partitions] ($partitions) from $partition_netlist"
puts "  top         $top_netlist"
puts "  parasitics  $parasitics: $top_spef, $partition_spef by path"
puts "  constraints $sdc"

# A driver without parasitics is a fault only where it has loads and can
# switch. The listing also holds unused cell outputs and ports, and the nets
# of tie cells, which the estimate leaves out.
set listing $flat_dir/unannotated_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $listing
set channel [open $listing]
set lines [split [read $channel] "\n"]
close $channel
set unannotated 0
set ties   0
set loaded {}
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  incr unannotated
  set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
  if {[llength $object] == 0} {
    lappend loaded $name
    continue
  }
  if {[string first / $name] >= 0 &&
      [string match $scan(tie_cells) [get_property [get_property $object instance] ref_name]]} {
    incr ties
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loaded $name
      break
    }
  }
}
puts [format "  unannotated drivers %d: %d tie cells, %d with loads, the rest unused (%s)" \
        $unannotated $ties [llength $loaded] $listing]

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "worst setup slack %.1f ps, total negative %.1f ps" $setup [total_negative_slack -max]]
puts [format "worst hold slack  %.1f ps, total negative %.1f ps" $hold [total_negative_slack -min]]

puts "\nWorst setup paths (10 per clock group)"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
puts "\nWorst hold paths (10 per clock group)"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
puts "\nWorst setup path"
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
puts "\nWorst hold path"
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 1

set failed 0
if {[llength $loaded]} {
  puts "FAIL [llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 9]"
  set failed 1
}
foreach {slack side} [list $setup setup $hold hold] {
  if {![string is double -strict $slack]} {
    puts "FAIL no $side slack was found"
    set failed 1
  } elseif {$slack < 0.0} {
    puts [format "FAIL %s slack %.1f ps" $side $slack]
    set failed 1
  } else {
    puts [format "PASS %s slack %.1f ps" $side $slack]
  }
}
exit $failed
