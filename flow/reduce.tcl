# ============================================================================
#  reduce.tcl  Reduced outline from the base's clock tree stage
# ============================================================================

set flow_dir [file dirname [info script]]
set timing_corners {slow fast}
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

# The base's database after its clock tree holds the frozen netlist with
# its chains, so the reduced outline keeps every connection of the base
# and changes only sizes and buffers.
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::design_settings]} {
    foreach command $::design_settings {
        eval $command
    }
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer M5

set block  [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set reduced_width [expr {$die_width - $strip_width}]

# ============================================================================
#  Memories stay where they are
# ============================================================================

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set right [expr {double([[$inst getBBox] xMax]) / $micron}]
    if {$right > $reduced_width - $core_margin} {
        error "reduce: [$inst getName] reaches into the east strip ($right um)"
    }
}

# ============================================================================
#  Outline, rows and pins
# ============================================================================

# Taps and the grid are made again for the new rows.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        odb::dbInst_destroy $inst
    }
}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bpin [[$block findBTerm $net] getBPins] {
        odb::dbBPin_destroy $bpin
    }
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $reduced_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$reduced_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# East pins move with the edge and keep their heights; the others keep
# their places.
set base_right [expr {round($die_width * $micron)}]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set shape [$bpin getBBox]
        if {[$shape xMax] != $base_right} continue
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        set y [expr {double([$shape yMin] + [$shape yMax]) / 2 / $micron}]
        place_pin -pin_name [$bterm getName] -layer [$layer getName] \
            -location [list $reduced_width $y] -force_to_die_boundary
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/grid.tcl

# ============================================================================
#  Placement in the reduced core
# ============================================================================

# Cells of the strip move west into the core; the rest start where the
# base placed them.
global_placement -incremental -timing_driven -density $place_density
detailed_placement

# ============================================================================
#  Clock tree
# ============================================================================

# The base's tree, kept through placement, left the port registers 52.8 ps
# apart at SS (run 010), so it is taken out and built again for the cells'
# new places. Each tree buffer's loads go back onto its input net.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

unset ::clock_tree_built
read_sdc $::env(FLOW_SDC)
set_clock_latency -$macro_clock_lead [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells -apply_ndr half {*}$clock_tree_options

# Port budgets count from the new tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ============================================================================
#  Timing repair
# ============================================================================

estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup
repair_hold

detailed_placement
check_placement

# ============================================================================
#  Reports
# ============================================================================

set reports $::env(FLOW_OUT)
estimate_parasitics -placement

report_stage $reports

save_stage cts
