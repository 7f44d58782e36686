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

# The base stitched its chains so that neighbours share a leaf of its
# tree. Each register's leaf net is noted here, before the tree goes.
set base_leaf [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        dict lappend base_leaf [$net getName] [$inst getName]
    }
}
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

# The base's hold cells were sized for the base's tree, which is built
# again below, and repair never takes a cell out. They are removed first,
# so that hold repair starts from the frozen logic alone (run record 016).
set hold_cells_of_base {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend hold_cells_of_base [$inst getName]
    }
}
if {[llength $hold_cells_of_base]} {
    remove_buffers [get_cells $hold_cells_of_base]
}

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
# Leaves of at most 20 registers, the size of the base's leaves, so that
# a base leaf's registers fit one new leaf.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells -apply_ndr half {*}$clock_tree_options \
    -sink_clustering_size 20

# The new tree clusters the registers afresh and parts chain neighbours
# that shared a leaf in the base, which costs hold cells at their scan
# inputs. The registers of each base leaf join the new leaf that holds
# most of them, where its buffer is within 25 um and drives fewer than 32
# pins, and no leaf is left without a register (run record 016). Leaves
# past 32 pins took the registers' clock slew to 58 ps at TT, against the
# 60 ps that sign-off allows.
set leaf_reach    25.0
set leaf_fanout   32
foreach {old_leaf members} $base_leaf {
    set counts [dict create]
    foreach name $members {
        dict incr counts [[[[$block findInst $name] findITerm CLK] getNet] getName]
    }
    if {[dict size $counts] < 2} continue
    set target ""
    set most   0
    dict for {net count} $counts {
        if {$count > $most} {
            set most   $count
            set target $net
        }
    }
    set net    [$block findNet $target]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach name $members {
        set inst  [$block findInst $name]
        set clock [$inst findITerm CLK]
        if {[[$clock getNet] getName] eq $target} continue
        lassign [$inst getLocation] x y
        set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $micron}]
        if {$distance > $leaf_reach || $loads >= $leaf_fanout} continue
        if {[llength [[$clock getNet] getITerms]] <= 2} continue
        $clock disconnect
        $clock connect $net
        incr loads
    }
}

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
