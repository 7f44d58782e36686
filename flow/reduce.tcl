# ============================================================================
#  reduce.tcl  Reduced outline from the base's routed layout
# ============================================================================

set flow_dir [file dirname [info script]]
set timing_corners {slow fast}
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

# The base's routed database holds every cell, the clock tree, the hold
# cells and the wires of both revisions. The reduced outline keeps them
# all, and only the east pins, their nets and the grid change.
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::design_settings]} {
    foreach command $::design_settings {
        eval $command
    }
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

set block   [ord::get_db_block]
set micron  [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(FLOW_OUT)

set reduced_width [expr {$die_width - $strip_width}]
set core_right    [expr {round(($reduced_width - $core_margin) * $micron)}]
set base_right    [expr {round($die_width * $micron)}]
set new_right     [expr {round($reduced_width * $micron)}]

# ============================================================================
#  Nothing but pins in the strip
# ============================================================================

# The base's rows end at the reduced core's edge, so no cell, tap, fill or
# memory may reach past it.
foreach inst [$block getInsts] {
    if {[[$inst getBBox] xMax] > $core_right} {
        error "reduce: [$inst getName] reaches into the east strip"
    }
}

# ============================================================================
#  Outline, tracks and pins
# ============================================================================

# The base's placement blockage over the strip goes with the strip.
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] xMax] > $core_right} {
        odb::dbBlockage_destroy $blockage
    }
}

$block setDieArea  [odb::Rect 0 0 $new_right [expr {round($die_height * $micron)}]]
$block setCoreArea [odb::Rect [expr {round($core_margin * $micron)}] [expr {round($core_margin * $micron)}] \
    $core_right [expr {round(($die_height - $core_margin) * $micron)}]]

foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
source $platform/openRoad/make_tracks.tcl

# East pins move with the edge and keep their heights; the others keep
# their places.
set moved_nets {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set shape [$bpin getBBox]
        if {[$shape xMax] != $base_right} continue
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        set y [expr {double([$shape yMin] + [$shape yMax]) / 2 / $micron}]
        place_pin -pin_name [$bterm getName] -layer [$layer getName] \
            -location [list $reduced_width $y] -force_to_die_boundary
        lappend moved_nets [$bterm getNet]
    }
}
puts "reduce: [llength $moved_nets] east pins moved with the edge"

# ============================================================================
#  Power grid
# ============================================================================

foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bpin [[$block findBTerm $net] getBPins] {
        odb::dbBPin_destroy $bpin
    }
}
source $flow_dir/grid.tcl

# ============================================================================
#  Routing of the moved pins' nets
# ============================================================================

# The nets of the moved pins are routed again, and so is any net that the
# base routed over the strip.
global_route -start_incremental
set rerouted [dict create]
foreach net $moved_nets {
    dict set rerouted [$net getName] $net
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set box [$wire getBBox]
    if {$box ne "NULL" && [$box xMax] > $new_right} {
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "reduce: [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64

global_connect
check_placement

save_stage route
write_verilog $::env(FLOW_OUT)/route.v

# ============================================================================
#  Reports
# ============================================================================

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

report_stage $reports
check_antennas -report_file $reports/antenna.rpt
