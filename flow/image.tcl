# =============================================================================
# image.tcl
# Layout pictures of the placed and routed design
# =============================================================================

source flow/common.tcl

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "placed"}]
read_kit_lefs
read_def $build_dir/[expr {$stage eq "routed" ? "final" : "placed"}].def

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : $image(width)}]

# -----------------------------------------------------------------------------
# Routed layout
# -----------------------------------------------------------------------------
if {$stage eq "routed"} {
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
             -display_option {Misc/Instances/Names false} $build_dir/routed.png
  exit
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
save_image -width $width \
           -display_option {Nets/Power false} -display_option {Nets/Ground false} \
           -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
           -display_option {Misc/Instances/Names false} \
           $build_dir/placed.png

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# Straps are finer than a pixel of the whole die, so the picture shows its
# southwest corner.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set corner [list 0 0 [expr {[$die dx] / 4.0 / $dbu}] [expr {[$die dy] / 4.0 / $dbu}]]
save_image -width $width -area $corner $build_dir/power_grid.png
