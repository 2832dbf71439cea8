# =============================================================================
# scan_swap.tcl
# Flip-flops replaced by their scan twins
# =============================================================================

source flow/common.tcl

read_db $build_dir/2_pdn.odb
read_kit_liberty $corner

set block  [ord::get_db_block]
set enable [$block findNet $scan(enable)]
if {$enable eq "NULL"} {
  error "scan: no net $scan(enable)"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# The twin has the same pins plus SE and SI, so the instance is made again under
# its own name, with its nets and its placement group. SI stays open until the
# chains are stitched.
set swapped {}
set kept    {}
foreach cell [all_registers -cells] {
  set inst   [$block findInst [get_full_name $cell]]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin   [scan_twin $master]
  if {$twin eq "NULL"} {
    dict lappend kept [$master getName] [$inst getName]
    continue
  }
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  dict incr swapped [$master getName]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [open $reports/scan_swap.rpt w]
puts $report "Swapped to scan flip-flops"
dict for {master count} $swapped {
  puts $report [format "  %-28s %8d" $master $count]
}
puts $report "Registers without a scan twin"
dict for {master names} $kept {
  puts $report [format "  %-28s %8d" $master [llength $names]]
  foreach name $names {
    puts $report "    $name"
  }
}
close $report

save_stage 3_scan
