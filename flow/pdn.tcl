# =============================================================================
# pdn.tcl
# Supply connections and power grid
# =============================================================================

source flow/common.tcl

read_db $build_dir/1_floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The straps on the supply layer are the pins through which the level above
# feeds this one.
define_pdn_grid -name core -voltage_domains CORE -pins $design(supply_layer)
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
               -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
               -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The top's M7 straps run over the partitions too. Vias from M6 take a wider
# cut pitch, since the default array breaks the V6 spacing rule.
if {$level eq "cce_top"} {
  add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) \
                 -pitch $pdn(m7_pitch) -offset $pdn(m7_offset)
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(m7_cut_pitch)
}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------
# The SRAM rails run on M4 across the macro and are picked up by M5 straps. A
# partition is fed from its M6 supply pins.
if {$level eq "cce_top"} {
  define_pdn_grid -name partitions -macro -cells cce_partition -voltage_domains CORE -halo $pdn(macro_halo)
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $pdn(m7_cut_pitch)
}
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo $pdn(macro_halo)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage 2_pdn
