# =============================================================================
# clock_arrivals.tcl
# Clock arrivals of the network pin registers
# =============================================================================

# Run from the project root with LEVEL=cce_top and CORNER. ARRIVAL_VIEW=flat
# links both final netlists with per-copy SPEF (scripts/flat_session.tcl);
# ARRIVAL_VIEW=views opens the top's 11_finish stage in BUILD_DIR with the
# partition's timing views and TOP_SPEF. ARRIVAL_DIR takes the report and a
# figure file, and ARRIVAL_COMPARE names the figure file of another corner,
# whose figures are then set against this one's.
source flow/common.tcl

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

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

set view     [env_value ARRIVAL_VIEW flat]
set flat_dir [env_value ARRIVAL_DIR build/checks/clock_arrivals]
set compare  [env_value ARRIVAL_COMPARE ""]
file mkdir $flat_dir
if {$compare ne ""} {
  need_file $compare "the figures of the other corner"
}

# Arrivals of a session with several corners are the worst of them.
set corners $corner
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
switch -- $view {
  flat {
    # Only extracted parasitics are read: the placement estimate has no
    # clock wires worth splitting.
    if {[env_value TOP_SPEF ""] eq "" || [env_value PARTITION_SPEF ""] eq ""} {
      fail "the flat view needs TOP_SPEF and PARTITION_SPEF"
    }
    source scripts/flat_session.tcl
    if {$clocks ne "propagated"} {
      fail "clocks are $clocks, not propagated"
    }
    set source_text "both final netlists, $top_spef and $partition_spef by path"
  }
  views {
    set top_spef [env_value TOP_SPEF ""]
    need_file $build_dir/11_finish.odb "the finished top"
    need_file $top_spef "the top parasitics"
    if {[catch {open_stage 11_finish} message]} {
      fail "cannot open $build_dir/11_finish.odb: $message"
    }
    read_spef $top_spef
    set partitions {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match cce_partition* [[$inst getMaster] getName]]} {
        lappend partitions [$inst getName]
      }
    }
    set partitions [lsort $partitions]
    if {![llength $partitions]} {
      fail "no cce_partition instance in $build_dir/11_finish.odb"
    }
    set source_text "$build_dir/11_finish.odb, partition timing views, $top_spef"
  }
  default {
    fail "ARRIVAL_VIEW is flat or views, not $view"
  }
}

# The reference pin of the port budgets, as the constraints chose it
proc reference_pin {} {
  if {[info exists ::core_outside] && [set at [lsearch $::core_outside -reference_pin]] >= 0} {
    return [get_full_name [lindex $::core_outside [expr {$at + 1}]]]
  }
  fail "the constraints give the network ports no reference pin (core_outside)"
}

# The constraints choose the reference pin from the arrivals known when they
# are read, which were those before the parasitics. They are read again, as
# the sign-off command reads them after its parasitics.
set first_reference [reference_pin]
read_sdc [expr {$view eq "flat" ? $sdc : $design(sdc)}]
set_propagated_clock [all_clocks]
set reference [reference_pin]

puts "Clock arrivals of the network pin registers, $view view, corner $corner"
puts "  from $source_text"
puts "  reference pin $reference, $first_reference before the parasitics"

# -----------------------------------------------------------------------------
# Pins and registers
# -----------------------------------------------------------------------------
set input_ports  [get_ports -quiet {net_save_valid* net_save_last* net_save_data* net_restore_ready*}]
set output_ports [get_ports -quiet {net_save_ready* net_restore_valid* net_restore_last* net_restore_data*}]
if {![llength $input_ports] || ![llength $output_ports]} {
  fail "no network ports: [llength $input_ports] inputs, [llength $output_ports] outputs"
}

# The copy that holds an instance, or top
proc owner {name} {
  foreach partition $::partitions {
    if {$name eq $partition || [string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return top
}

# The clock pin of a register, SRAM or partition; none for a clock gate or
# logic.
proc clock_pin_of {inst} {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {[llength $cell] && [get_property $cell is_clock_gate]} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# The timing graph is walked from the ports, over wires and logic arcs: ahead
# of the inputs to the first pins with a setup check, back from the outputs
# to the first register clock pins.
proc edges_of {pin direction} {
  set vertex [lindex [$pin vertices] 0]
  set edges  [expr {$direction eq "in" ? [$vertex in_edge_iterator] : [$vertex out_edge_iterator]}]
  set found  {}
  while {[$edges has_next]} {
    set edge [$edges next]
    lappend found [list [$edge role] [$edge from_pin] [$edge to_pin]]
  }
  $edges finish
  return $found
}

proc walk_ports {ports direction} {
  set queue [lmap port $ports { sta::get_port_pin $port }]
  set seen  {}
  set found {}
  while {[llength $queue]} {
    set pin   [lindex $queue end]
    set queue [lreplace $queue end end]
    set name  [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {$direction eq "ahead"} {
      set edges [edges_of $pin in]
      if {[lsearch -index 0 $edges setup] >= 0} {
        lappend found $pin
        continue
      }
      foreach edge [edges_of $pin out] {
        if {[lindex $edge 0] in {wire combinational}} {
          lappend queue [lindex $edge 2]
        }
      }
    } else {
      foreach edge [edges_of $pin in] {
        switch -- [lindex $edge 0] {
          wire - combinational { lappend queue [lindex $edge 1] }
          "Reg Clk to Q"       { lappend found [lindex $edge 1] }
        }
      }
    }
  }
  return $found
}

# Register clock pins by copy and side: {copy {input|output {pin name ...}}}
set pin_registers {}
foreach {side endpoints} [list input  [walk_ports $input_ports ahead] \
                               output [walk_ports $output_ports back]] {
  foreach endpoint $endpoints {
    set clock_pin [clock_pin_of [$endpoint instance]]
    if {$clock_pin eq ""} continue
    set name [get_full_name $clock_pin]
    dict set pin_registers [owner $name] $side $name 1
  }
}

set missing {}
foreach partition $partitions {
  foreach side {input output} {
    if {![dict exists $pin_registers $partition $side]} {
      lappend missing "$partition $side"
    }
  }
}
if {[llength $missing]} {
  fail "no network pin registers found for [join $missing {, }]"
}

# The top's own registers on clk, SRAMs and partitions left out
set top_registers {}
foreach clock_pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $clock_pin]
  if {[owner $name] ne "top"} continue
  set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $clock_pin]]
  if {![llength $cell] || [string match fakeram* [get_name $cell]]} continue
  lappend top_registers $name
}
if {![llength $top_registers]} {
  fail "no register of the top's own on clk"
}

# -----------------------------------------------------------------------------
# Statistics
# -----------------------------------------------------------------------------
proc stats {values} {
  if {![llength $values]} {
    return [list 0 0 0 0]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
               [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc arrival {name property} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [sta::get_port_pin [get_ports $name]]
  }
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fail "no clock arrival at $name"
  }
  return $value
}

# Figures kept for the comparison of corners: label, value
set figures {}
proc figure {label value} {
  dict set ::figures $label $value
  return $value
}

# -----------------------------------------------------------------------------
# Worst network input paths, derates on
# -----------------------------------------------------------------------------
# The launch clock is the reference pin's arrival, the data delay runs from
# the port's arrival (reference, input delay and port driver) to the data
# pin, and the capture clock is the latency of the capturing clock pin.
proc hold_buffers {path} {
  set top 0
  set inner 0
  set seen {}
  foreach pin [$path pins] {
    set inst [get_cells -quiet -of_objects $pin]
    if {![llength $inst]} continue
    set name [get_full_name $inst]
    if {[dict exists $seen $name] || ![string match hold* [lindex [split $name /] end]]} continue
    dict set seen $name 1
    if {[owner $name] eq "top"} { incr top } else { incr inner }
  }
  return [list $top $inner]
}

set reference_late  [arrival $reference arrival_max_rise]
set reference_early [arrival $reference arrival_min_rise]

puts "\nWorst network input paths, derates on (ps; hold buffers at the top + in the partition)"
foreach {check_type min_max launch} [list setup max $reference_late hold min $reference_early] {
  set ends [find_timing_paths -from $input_ports -path_delay $min_max -group_path_count 10 \
                              -endpoint_path_count 1 -sort_by_slack]
  puts [format "  %-5s %-58s %7s %7s %7s %7s %7s %6s %7s %7s" \
          $check_type endpoint slack launch port data capture crpr margin buffers]
  set count 0
  foreach path_end $ends {
    if {[incr count] > 10} break
    set path    [$path_end path]
    set start   [expr {[[$path start_path] arrival] * 1e12}]
    set arrived [expr {[$path_end data_arrival_time] * 1e12}]
    lassign [hold_buffers $path] top inner
    puts [format "  %-5s %-58s %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %7.1f %3d + %d" $check_type \
            [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] $launch $start \
            [expr {$arrived - $start}] [expr {[$path_end target_clk_delay] * 1e12}] \
            [expr {[$path_end check_crpr] * 1e12}] [expr {[$path_end margin] * 1e12}] $top $inner]
  }
  if {$count == 0} {
    fail "no $check_type path from the network inputs"
  }
}

# -----------------------------------------------------------------------------
# Arrivals with derates, as the checks see them
# -----------------------------------------------------------------------------
set derated {}
foreach partition $partitions {
  foreach side {input output} {
    set early {}
    set late  {}
    foreach name [dict keys [dict get $pin_registers $partition $side]] {
      lappend early [arrival $name arrival_min_rise]
      lappend late  [arrival $name arrival_max_rise]
    }
    dict set derated $partition $side [list [stats $early] [stats $late]]
  }
}
set top_early {}
set top_late  {}
foreach name $top_registers {
  lappend top_early [arrival $name arrival_min_rise]
  lappend top_late  [arrival $name arrival_max_rise]
}

# -----------------------------------------------------------------------------
# Clock paths, derates off
# -----------------------------------------------------------------------------
unset_timing_derate

# The stages from the clock port to a clock pin, each {cell input output load}
# with the port as a stage without cell. Walks are shared through a cache.
set stage_cache {}
proc in_edge_from {pin roles} {
  set vertex [lindex [$pin vertices] 0]
  set edges  [$vertex in_edge_iterator]
  set found  ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in $roles} {
      set found [$edge from_pin]
      break
    }
  }
  $edges finish
  return $found
}

proc clock_stages {name} {
  if {[dict exists $::stage_cache $name]} {
    return [dict get $::stage_cache $name]
  }
  set load   [get_pins $name]
  set driver [in_edge_from $load wire]
  if {$driver eq ""} {
    fail "clock path to $name has no driver"
  }
  if {[$driver is_top_level_port]} {
    set stages [list [list "" "" [get_full_name $driver] $name]]
  } else {
    set input [in_edge_from $driver combinational]
    if {$input eq ""} {
      fail "clock path through [get_full_name $driver] passes no buffer"
    }
    set stages [concat [clock_stages [get_full_name $input]] \
                       [list [list [get_full_name [$driver instance]] [get_full_name $input] [get_full_name $driver] $name]]]
  }
  dict set ::stage_cache $name $stages
  return $stages
}

proc nominal {name} {
  if {![dict exists $::nominal_cache $name]} {
    dict set ::nominal_cache $name [arrival $name arrival_max_rise]
  }
  return [dict get $::nominal_cache $name]
}
set nominal_cache {}

proc fanout {driver} {
  set vertex [lindex [[get_pins $driver] vertices] 0]
  set edges  [$vertex out_edge_iterator]
  set count 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { incr count }
  }
  $edges finish
  return $count
}

# A stage is the port, a clock gate, a leaf (it drives the clock pin), a
# chain buffer (one load) or a branch buffer (several loads).
proc stage_kind {stage last} {
  lassign $stage inst input driver load
  if {$inst eq ""} { return port }
  if {[get_property [get_lib_cells -of_objects [get_cells $inst]] is_clock_gate]} { return gate }
  if {$last} { return leaf }
  if {[fanout $driver] == 1} { return chain }
  return branch
}

proc add_to {variable label value} {
  upvar 1 $variable target
  if {![dict exists $target $label]} {
    dict set target $label 0.0
  }
  dict set target $label [expr {[dict get $target $label] + $value}]
}

# Split of one clock pin's path at the first cell of its partition: the
# arrival at the split, and the figures {"PART KIND count" n "PART KIND cell"
# ps "PART wire" ps}, with parts top and partition.
set kinds {port branch chain gate leaf}
proc split_path {name} {
  set stages [clock_stages $name]
  set parts  {}
  set split  ""
  set count  [llength $stages]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $stages $i] inst input driver load
    set part [expr {$inst ne "" && [owner $inst] ne "top" ? "partition" : "top"}]
    if {$part eq "partition" && $split eq ""} {
      set split [nominal $input]
    }
    # The last cell of the top drives the partition's clock pin.
    set next [lindex $stages [expr {$i + 1}] 0]
    set last [expr {$i == $count - 1 || ($part eq "top" && $next ne "" && [owner $next] ne "top")}]
    set kind [stage_kind [lindex $stages $i] $last]
    # The port's driver and wire together are its stage delay.
    if {$inst eq ""} {
      set cell [nominal $load]
      set wire 0.0
    } else {
      set cell [expr {[nominal $driver] - [nominal $input]}]
      set wire [expr {[nominal $load] - [nominal $driver]}]
    }
    add_to parts "$part $kind count" 1
    add_to parts "$part $kind cell" $cell
    add_to parts "$part wire" $wire
    if {$inst ne ""} {
      add_to ::masters "$part [lindex [split [get_name [get_lib_cells -of_objects [get_cells $inst]]] _] 0]" 1
    }
  }
  # A partition's clock pin in the views is its own split.
  if {$split eq "" && [owner $name] ne "top"} {
    set split [nominal $name]
  }
  return [list $split $parts]
}

# Mean figures over a group of clock pins, the mean cells per path by part
# and master, and the arrival at the split of each pin ({} without split)
proc branch_means {names} {
  set ::masters {}
  set sums   {}
  set splits {}
  foreach name $names {
    lassign [split_path $name] split parts
    lappend splits $split
    dict for {label value} $parts {
      add_to sums $label $value
    }
  }
  set size  [llength $names]
  set means [dict map {label sum} $sums { expr {$sum / $size} }]
  set masters [dict map {label count} $::masters { expr {$count / double($size)} }]
  return [list $means $masters $splits]
}

# -----------------------------------------------------------------------------
# Arrival table
# -----------------------------------------------------------------------------
lassign [stats [lmap name $top_registers { nominal $name }]] top_count top_min top_mean top_max
figure "top registers mean" $top_mean
figure "reference" [nominal $reference]

puts "\nClock arrivals on clk, derates off (ps); split at the first clock cell of the partition"
puts [format "  %-30s %6s %7s %7s %7s  %-23s  %-23s  %8s" group pins min mean max "top part min/mean/max" \
        "partition min/mean/max" "mean-top"]
puts [format "  %-30s %6d %7.1f %7.1f %7.1f  %-23s  %-23s  %8s" "top's own registers" \
        $top_count $top_min $top_mean $top_max - - 0.0]
set reference_cell [get_name [get_lib_cells -of_objects [get_cells -of_objects [get_pins $reference]]]]
puts [format "  %-30s %6d %7.1f %7.1f %7.1f  %-23s  %-23s  %8.1f" "reference pin (launch)" 1 \
        [nominal $reference] [nominal $reference] [nominal $reference] - - [expr {[nominal $reference] - $top_mean}]]
puts "    reference pin $reference ($reference_cell)"

set top_port_registers [expr {[dict exists $pin_registers top] ? [dict get $pin_registers top] : {}}]
foreach side {input output} {
  set names [expr {[dict exists $top_port_registers $side] ? [dict keys [dict get $top_port_registers $side]] : {}}]
  if {![llength $names]} {
    puts [format "  %-30s %6d   (the network ports reach the partitions' pins through buffers only)" "top's network $side registers" 0]
    continue
  }
  lassign [stats [lmap name $names { nominal $name }]] count low mean high
  puts [format "  %-30s %6d %7.1f %7.1f %7.1f  %-23s  %-23s  %8.1f" "top's network $side registers" \
          $count $low $mean $high - - [expr {$mean - $top_mean}]]
}

set branches {}
foreach partition $partitions {
  foreach side {input output all} {
    if {$side eq "all"} {
      set names [lsort -unique [concat [dict keys [dict get $pin_registers $partition input]] \
                                       [dict keys [dict get $pin_registers $partition output]]]]
    } else {
      set names [dict keys [dict get $pin_registers $partition $side]]
    }
    lassign [stats [lmap name $names { nominal $name }]] count low mean high
    lassign [branch_means $names] means masters splits
    if {"" in $splits} {
      fail "$partition: [llength [lsearch -all -exact $splits {}]] $side pin registers are clocked from outside the partition's tree"
    }
    lassign [stats $splits] - split_min split_mean split_max
    lassign [stats [lmap name $names split $splits { expr {[nominal $name] - $split} }]] - inner_min inner_mean inner_max
    puts [format "  %-30s %6d %7.1f %7.1f %7.1f  %6.1f /%6.1f /%6.1f  %6.1f /%6.1f /%6.1f  %8.1f" "$partition $side" \
            $count $low $mean $high $split_min $split_mean $split_max $inner_min $inner_mean $inner_max \
            [expr {$mean - $top_mean}]]
    figure "$partition $side mean" $mean
    figure "$partition $side top part" $split_mean
    figure "$partition $side partition part" $inner_mean
    if {$side eq "all"} {
      dict set branches $partition [list $means $masters]
    }
  }
}

# Early and late arrivals differ beyond the derates, since the slews of the
# two analyses differ.
puts "\nMean arrivals of early and late analysis, derates off (ps)"
puts [format "  %-30s %7.1f %7.1f" "top's own registers" \
        [lindex [stats [lmap name $top_registers { arrival $name arrival_min_rise }]] 2] $top_mean]
puts [format "  %-30s %7.1f %7.1f" "reference pin (launch)" [arrival $reference arrival_min_rise] [nominal $reference]]
foreach partition $partitions {
  foreach side {input output} {
    set names [dict keys [dict get $pin_registers $partition $side]]
    set early [lindex [stats [lmap name $names { arrival $name arrival_min_rise }]] 2]
    set late  [lindex [stats [lmap name $names { nominal $name }]] 2]
    puts [format "  %-30s %7.1f %7.1f" "$partition $side" $early $late]
    figure "$partition $side early mean" $early
  }
}

puts "\nDerated arrivals as the checks see them (ps): early min/mean/max, late min/mean/max"
lassign [stats $top_early] - a b c
lassign [stats $top_late] - d e f
puts [format "  %-30s %6.1f /%6.1f /%6.1f   %6.1f /%6.1f /%6.1f" "top's own registers" $a $b $c $d $e $f]
puts [format "  %-30s %6s /%6.1f /%6s   %6s /%6.1f /%6s" "reference pin (launch)" - $reference_early - - $reference_late -]
figure "top registers derated early" $b
figure "top registers derated late" $e
figure "reference derated early" $reference_early
figure "reference derated late" $reference_late
foreach partition $partitions {
  foreach side {input output} {
    lassign [dict get $derated $partition $side] early late
    lassign $early - a b c
    lassign $late - d e f
    puts [format "  %-30s %6.1f /%6.1f /%6.1f   %6.1f /%6.1f /%6.1f" "$partition $side" $a $b $c $d $e $f]
    figure "$partition $side derated early" $b
    figure "$partition $side derated late" $e
  }
}

# -----------------------------------------------------------------------------
# Stage table
# -----------------------------------------------------------------------------
# Mean stages and delays over each copy's pin registers, the reference pin
# and the top's own registers, by part and kind of stage.
lassign [branch_means [list $reference]] reference_means reference_masters
dict set branches reference [list $reference_means $reference_masters]
lassign [branch_means $top_registers] top_means top_masters
dict set branches "top registers" [list $top_means $top_masters]

# Every sink shares the stages up to the first buffer with more than one
# load.
set trunk_cells 0
set trunk_end   0.0
foreach stage [clock_stages [lindex $top_registers 0]] {
  lassign $stage inst input driver load
  if {$inst ne "" && [fanout $driver] > 1} {
    set trunk_end [nominal $input]
    break
  }
  if {$inst ne ""} { incr trunk_cells }
}
figure "common trunk" $trunk_end
puts [format "\nCommon trunk from the clock port to the first split: %d buffers of one load, %.1f ps (derates off)" \
        $trunk_cells $trunk_end]

puts "\nClock path stages, derates off: mean stages and their cell delay (ps) by kind, then the"
puts "buffers' cells and wires (the port stage is its driver and wire, counted in neither)"
puts [format "  %-16s %-9s %13s %13s %13s %13s %13s %7s %7s %6s" branch part port branch chain gate leaf cells wire wire%]
dict for {name entry} $branches {
  lassign $entry means masters
  foreach part {top partition} {
    if {![dict exists $means "$part wire"]} continue
    set row [format "  %-16s %-9s" $name $part]
    set cells 0.0
    foreach kind $kinds {
      if {[dict exists $means "$part $kind count"]} {
        set count [dict get $means "$part $kind count"]
        set cell  [dict get $means "$part $kind cell"]
        if {$kind ne "port"} {
          set cells [expr {$cells + $cell}]
        }
        append row [format " %4.1f /%7.1f" $count $cell]
        figure "$name $part $kind" $cell
      } else {
        append row [format " %13s" -]
      }
    }
    set wire [dict get $means "$part wire"]
    append row [format " %7.1f %7.1f %5.1f%%" $cells $wire [expr {100.0 * $wire / max($cells + $wire, 1e-9)}]]
    figure "$name $part cells" $cells
    figure "$name $part wire" $wire
    puts $row
  }
  set mix {}
  foreach label [lsort [dict keys $masters]] {
    lappend mix [format "%s %.1f" $label [dict get $masters $label]]
  }
  puts "    cells per path: [join $mix {, }]"
}

# -----------------------------------------------------------------------------
# Partition timing views
# -----------------------------------------------------------------------------
# In the views the partition's tree is a pair of clock tree path arcs, read
# at the slew that the top gives its clock pin.
if {$view eq "views"} {
  source scripts/liberty_view.tcl
  puts "\nPartition clock pins and their views' insertion (ps, derates off)"
  puts [format "  %-16s %9s %9s %11s %11s %9s" copy "pin" slew "view min" "view max" total]
  foreach partition $partitions {
    set clock_pin [get_pins $partition/clk]
    set master [get_name [get_lib_cells -of_objects [get_cells $partition]]]
    set view_file ""
    foreach lib $design(macro_libs) {
      set candidate [string map [list CORNER $corner] $lib]
      if {[string match ${master}_* [file tail $candidate]]} {
        set view_file $candidate
      }
    }
    need_file $view_file "the timing view of $master"
    set slew [get_property $clock_pin slew_max]
    if {[catch {view_insertion $view_file clk $slew rise} insertion]} {
      fail "$view_file: $insertion"
    }
    lassign $insertion inner_min inner_max
    set at [nominal $partition/clk]
    puts [format "  %-16s %9.1f %9.1f %11.1f %11.1f %9.1f" $partition $at $slew $inner_min $inner_max \
            [expr {$at + ($inner_min + $inner_max) / 2}]]
    figure "$partition view pin" $at
    figure "$partition view min" $inner_min
    figure "$partition view max" $inner_max
  }
}

# -----------------------------------------------------------------------------
# Figures and comparison of corners
# -----------------------------------------------------------------------------
set figure_file $flat_dir/arrivals_${view}_$corner.txt
set channel [open $figure_file w]
dict for {label value} $figures {
  puts $channel [format "%s\t%.3f" $label $value]
}
close $channel
puts "\nwrote $figure_file"

if {$compare ne ""} {
  set other {}
  set channel [open $compare]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] label value
    dict set other $label $value
  }
  close $channel
  set other_corner [lindex [split [file rootname [file tail $compare]] _] end]
  puts "\nFigures against $other_corner ($compare): ratio $other_corner/$corner"
  puts [format "  %-40s %9s %9s %7s" figure $other_corner $corner ratio]
  dict for {label value} $figures {
    if {![dict exists $other $label]} continue
    set there [dict get $other $label]
    set ratio [expr {abs($value) > 0.05 ? [format %.2f [expr {$there / $value}]] : "-"}]
    puts [format "  %-40s %9.1f %9.1f %7s" $label $there $value $ratio]
  }
}
exit 0
