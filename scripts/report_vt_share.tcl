# =============================================================================
# report_vt_share.tcl
# SLVT share of the standard cells of a level
# =============================================================================

# Run from the project root with LEVEL, BUILD_DIR, STAGE (a saved stage,
# default 6_repair) and VT_LIMIT_PCT (default 28).
source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_repair"}]
set limit [expr {[info exists ::env(VT_LIMIT_PCT)] ? $::env(VT_LIMIT_PCT) : 28.0}]
set odb   $build_dir/$stage.odb

if {![file readable $odb] || [catch {read_db $odb} message]} {
  puts "ERROR: cannot read $odb"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR: $odb holds no design"
  exit 1
}

# -----------------------------------------------------------------------------
# Count by Vt
# -----------------------------------------------------------------------------
# Taps, fillers and decaps carry no logic and are left out, and so are the
# SRAMs and the hardened partitions. A standard cell whose name carries none
# of the kit's Vt suffixes still counts in the total, and is listed.
set counts   [dict create SL 0 L 0 R 0 other 0]
set excluded [dict create tap 0 filler 0 block 0]
set strange  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if {[$master isBlock]} {
    dict incr excluded block
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr excluded tap
  } elseif {$type eq "CORE_SPACER" || [string match ENDCAP* $type] || [regexp {^(FILLER|DECAP)} $name]} {
    dict incr excluded filler
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
    dict set strange $name 1
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "ERROR: $odb holds no standard cells"
  exit 1
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts "SLVT share of $level at $stage ($odb)"
puts [format "  %-8s %8s %7s" Vt cells share]
foreach vt {SL L R other} {
  set count [dict get $counts $vt]
  puts [format "  %-8s %8d %6.2f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts [format "  %-8s %8d" total $total]
puts [format "  left out: %d taps, %d fillers and decaps, %d macros and partitions" \
        [dict get $excluded tap] [dict get $excluded filler] [dict get $excluded block]]
if {[dict size $strange]} {
  puts "  cells without a Vt suffix: [lsort [dict keys $strange]]"
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.2f%% over %.2f%%" $share $limit]
  exit 1
}
puts [format "PASS SLVT share %.2f%% within %.2f%%" $share $limit]
