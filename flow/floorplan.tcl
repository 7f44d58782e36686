# ============================================================================
#  floorplan.tcl  Outline, macros, pins, taps and power grid
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

# Technology, cells and memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}

read_verilog $::env(FLOW_NETLIST)
link_design cob_slice
read_sdc $::env(FLOW_SDC)

# Outline and rows
set core_right [expr {$die_width  - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# The strip that the outline change takes holds no cell, tap or fill: the
# rows end at the reduced core's east edge, and a blockage keeps global
# placement out of the strip.
set block      [ord::get_db_block]
set micron     [[ord::get_db_tech] getDbUnitsPerMicron]
set strip_left [expr {round(($die_width - $strip_width - $core_margin) * $micron)}]
foreach row [$block getRows] {
    set site   [$row getSite]
    lassign [$row getOrigin] left low
    set sites  [expr {($strip_left - $left) / [$site getWidth]}]
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $left $low $orient HORIZONTAL $sites [$site getWidth]
}
odb::dbBlockage_create $block $strip_left [expr {round($core_margin * $micron)}] \
    [expr {round($core_right * $micron)}] [expr {round($core_top * $micron)}]

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/grid.tcl

save_stage floorplan
