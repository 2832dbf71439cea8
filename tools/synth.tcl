# ============================================================================
# synth.tcl
# Synthesis of one level at the SS corner
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
# Words key=value: level, out (build folder with files.f and macros.f),
# threads, and optionally lanes and views (Liberty of hardened blocks).
array set option {lanes "" views "" threads 1 slvt_limit 28.0}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "argument '$word' is not of the form key=value"
    }
    set option($key) $value
}
set level $option(level)
set out   $option(out)

set_thread_count $option(threads)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# Flip-flops and clock gates from RVT alone, logic from all three
set libraries [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach vt {RVT LVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Macros last, since the first library sets the units
set macros [split [string trim [read [set channel [open $out/macros.f]]]] \n]
close $channel
set blocks {}
foreach macro $macros {
    if {[file exists $lib_dir/$macro.lib]} {
        lappend libraries $lib_dir/$macro.lib
    } else {
        lappend blocks $macro
    }
}

# Hardened blocks by their timing views, else as black boxes
set boxes {}
if {$option(views) ne ""} {
    lappend libraries {*}$option(views)
} else {
    set boxes $blocks
}

foreach library $libraries {
    read_liberty $library
}

# The equivalence check reads the same libraries and compares the blocks at
# their pins.
set channel [open $out/libraries.f w]
puts $channel [join [lmap library $libraries {file normalize $library}] \n]
close $channel
set channel [open $out/blocks.f w]
puts $channel [join $blocks \n]
close $channel

# DFFHQx4 and DFFLQx4 have no scan twin, so the scan swap could not replace
# them. Scan flip-flops come with that swap, and no latch is intended. The
# small cells stay out as in the layout flow, which bars them for congestion.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    }
}
flow_source $platform/setRC.tcl

# SLVT cells are priced at 30% above their RVT twins, against the default 4%,
# which keeps their share near a tenth where the default gave over a quarter.
set_layout_estimate -figures {leak_price 0.3}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every register of the RTL keeps its name and polarity, the lanes' centre
# copies included, so that the sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

if {$level eq "cce_top"} {
    set_reset_inputs {rst_n axi_rst_n}
} else {
    set_reset_inputs {rst_n}
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set files [split [string trim [read [set channel [open $out/files.f]]]] \n]
close $channel

set defines {}
if {$option(lanes) ne ""} {
    lappend defines -define CCE_LANES=$option(lanes)
}
foreach box $boxes {
    lappend defines -blackbox $box
}
read_rtl -top $level {*}$defines {*}$files

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Port budgets count from the mean clock arrival at the registers, so the
# depth of the clock tree cancels at the ports. A zero latency says so;
# without it every port path would lose the estimated depth of the tree.
set_clock_latency 0 [all_clocks]

# The instantiated clock gates stay, also where their enable is constant.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $out/stages

write_netlist          $out/$level.v
write_register_record  $out/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                > $out/results.rpt
report_cell_usage             > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 50  > $out/paths.rpt
report_self_check             > $out/self_check.rpt

# Cells by threshold
array set count {R 0 L 0 SL 0 other 0}
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        incr count($vt)
    } else {
        incr count(other)
    }
}
set cells [expr {$count(R) + $count(L) + $count(SL)}]
set slvt  [expr {100.0 * $count(SL) / max($cells, 1)}]

set report [open $out/threshold.rpt w]
puts $report [format "%-14s %8s %7s" threshold cells share]
foreach {name vt} {RVT R LVT L SLVT SL} {
    puts $report [format "%-14s %8d %6.1f%%" $name $count($vt) [expr {100.0 * $count($vt) / max($cells, 1)}]]
}
puts $report [format "%-14s %8d" "standard cells" $cells]
puts $report [format "%-14s %8d" "macros, boxes" $count(other)]
close $report

# The specification allows at most 28% SLVT cells on each level.
if {$slvt > $option(slvt_limit)} {
    puts stderr [format "ERROR: SLVT share %.1f%% is above %.1f%%" $slvt $option(slvt_limit)]
    exit 1
}
puts [format "SLVT share %.1f%% of %d cells" $slvt $cells]
