# ============================================================================
#  cts.tcl  Planned clock structure, subtrees and timing repair
# ============================================================================

set flow_dir [file dirname [info script]]
set timing_corners {slow fast}
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

# The platform prices clock wires at 51 ohm/um; the tree routes on M5 and
# above, at 19 or less.
set_wire_rc -clock -layer M5

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(FLOW_OUT)
set structure_log [open $reports/structure.txt w]

proc um {dbu} {
    expr {double($dbu) / $::micron}
}

proc dbu {um} {
    expr {round($um * $::micron)}
}

# ============================================================================
#  Tap grid
# ============================================================================

# The taps and regions cover the core west of the strip, so that both
# outlines have one tree.
set core       [$block getCoreArea]
set grid_left  [um [$core xMin]]
set grid_low   [um [$core yMin]]
set grid_right [expr {$die_width - $strip_width - $core_margin}]
set grid_top   [um [$core yMax]]
set region_width  [expr {($grid_right - $grid_left) / $tap_columns}]
set region_height [expr {($grid_top - $grid_low) / $tap_rows}]

proc region_of {x y} {
    set column [expr {int(($x - $::grid_left) / $::region_width)}]
    set row    [expr {int(($y - $::grid_low) / $::region_height)}]
    set column [expr {min(max($column, 0), $::tap_columns - 1)}]
    set row    [expr {min(max($row, 0), $::tap_rows - 1)}]
    return "${column}_$row"
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
#  Legal sites for the fixed cells
# ============================================================================

# Row segments and fixed cells by row, in database units
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_pitch  [[[lindex [$block getRows] 0] getSite] getHeight]
set site_pitch [[[lindex [$block getRows] 0] getSite] getWidth]

set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc overlaps {y left right} {
    if {![dict exists $::taken $y]} {
        return 0
    }
    foreach span [dict get $::taken $y] {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            return 1
        }
    }
    return 0
}

# Nearest site to a point where a cell fits in a row segment without a
# fixed cell under it, searched outward row by row
proc nearest_site {x y width} {
    set x [dbu $x]
    set y [dbu $y]
    set low [$::core yMin]
    set centre_row [expr {$low + round(double($y - $low) / $::row_pitch) * $::row_pitch}]
    set best {}
    for {set step 0} {$step < 80} {incr step} {
        if {$best ne "" && $step * $::row_pitch > [lindex $best 0]} break
        foreach row_y [lsort -unique [list [expr {$centre_row + $step * $::row_pitch}] [expr {$centre_row - $step * $::row_pitch}]]] {
            if {![dict exists $::row_segments $row_y]} continue
            foreach segment [dict get $::row_segments $row_y] {
                lassign $segment left right orient
                if {$right - $left < $width} continue
                set start [expr {min(max($x - $width / 2, $left), $right - $width)}]
                set start [expr {$left + (($start - $left) / $::site_pitch) * $::site_pitch}]
                foreach direction {1 -1} {
                    for {set candidate $start} {$candidate >= $left && $candidate + $width <= $right} \
                            {incr candidate [expr {$direction * $::site_pitch}]} {
                        if {[overlaps $row_y $candidate [expr {$candidate + $width}]]} continue
                        set distance [expr {abs($candidate + $width / 2 - $x) + abs($row_y - $y)}]
                        if {$best eq "" || $distance < [lindex $best 0]} {
                            set best [list $distance $candidate $row_y $orient]
                        }
                        break
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        error "cts: no free site within 80 rows of [um $x] [um $y]"
    }
    return [lrange $best 1 3]
}

# A structure buffer, placed and fixed at the free site nearest its point
proc structure_buffer {name master x y input} {
    set cell [$::db findMaster $master]
    set inst [odb::dbInst_create $::block $cell $name]
    lassign [nearest_site $x $y [$cell getWidth]] left low orient
    $inst setOrient $orient
    $inst setLocation $left $low
    $inst setPlacementStatus FIRM
    dict lappend ::taken $low [list $left [expr {$left + [$cell getWidth]}]]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lassign [instance_centre $inst] placed_x placed_y
    puts $::structure_log [format "%-22s %-22s %8.3f %8.3f %8.3f %8.3f" $name $master $x $y $placed_x $placed_y]
    return $output
}

# ============================================================================
#  Sinks of clk
# ============================================================================

set clock_net [[$block findBTerm clk] getNet]
set gates     {}
set memories  {}
set registers {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend memories $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $inst
    } else {
        lappend registers $iterm
    }
}
puts "cts: clk drives [llength $registers] registers, [llength $gates] gates and [llength $memories] memories"

# ============================================================================
#  Root, trunk and H-tree
# ============================================================================

# The root stands at the clock pin and drives the trunk, which runs north
# from it to the centre of the tap grid.
set pin_box   [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x     [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set centre_x  [expr {($grid_left + $grid_right) / 2}]
set centre_y  [expr {($grid_low + $grid_top) / 2}]
set structure_nets {}

set trunk [structure_buffer clk_root $clock_trunk_cell $pin_x $grid_low $clock_net]
lappend structure_nets $trunk

# Each node of the H-tree splits in two, across x at the first and third
# levels and across y at the second and fourth, so that every branch of a
# level has the same length. The fourth level's buffers each drive the two
# taps of their branch. Each node keeps its place, its input net and the
# regions of the taps below it, for the gated copies of the tree below.
set width  [expr {$grid_right - $grid_left}]
set height [expr {$grid_top - $grid_low}]
set splits [list [list [expr {$width / 4}] 0] [list 0 [expr {$height / 4}]] \
                 [list [expr {$width / 8}] 0] [list 0 [expr {$height / 8}]]]
set htree [dict create]
set level_nodes [list [list 0_0 $centre_x $centre_y $trunk]]
for {set level 0} {$level < 4} {incr level} {
    lassign [lindex $splits $level] offset_x offset_y
    set next {}
    foreach node $level_nodes {
        lassign $node name x y input
        set net [structure_buffer clk_htree_$name $clock_htree_cell $x $y $input]
        lappend structure_nets $net
        set children {}
        foreach side {-1 1} {
            set child_x [expr {$x + $side * $offset_x}]
            set child_y [expr {$y + $side * $offset_y}]
            if {$level < 3} {
                set child "[expr {$level + 1}]_[llength $next]"
                lappend next [list $child $child_x $child_y $net]
            } else {
                set child "tap_[region_of $child_x $child_y]"
            }
            lappend children $child
        }
        dict set htree $name [dict create level $level x $x y $y input $input output $net children $children]
    }
    set level_nodes $next
}

# Taps and the regions below each node
set taps [dict create]
dict for {name node} $htree {
    if {[dict get $node level] != 3} continue
    lassign [lindex $splits 3] offset_x offset_y
    foreach side {-1 1} {
        set x [expr {[dict get $node x] + $side * $offset_x}]
        set y [expr {[dict get $node y] + $side * $offset_y}]
        dict set taps [region_of $x $y] [list [dict get $node output] $x $y]
        puts $structure_log [format "%-22s %-22s %8.3f %8.3f" tap_[region_of $x $y] [[dict get $node output] getName] $x $y]
    }
}
if {[dict size $taps] != $tap_columns * $tap_rows} {
    error "cts: [dict size $taps] taps for [expr {$tap_columns * $tap_rows}] regions"
}

proc node_regions {name} {
    if {[string match tap_* $name]} {
        return [list [string range $name 4 end]]
    }
    set regions {}
    foreach child [dict get $::htree $name children] {
        lappend regions {*}[node_regions $child]
    }
    return $regions
}

# ============================================================================
#  Gate copies and free branches at the taps
# ============================================================================

# Cells that start a branch stand beside their tap buffer and are legalized
# with the rest.
proc tap_cell {name master region input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lassign [dict get $::taps $region] net x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    if {$input ne ""} {
        [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] connect $input
    }
    return $inst
}

proc move_sink {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Every region's free registers hang on one branch buffer at its tap.
set branch_nets {}
dict for {region tap} $taps {
    set buffer [tap_cell clk_free_$region $clock_branch_cell $region [lindex $tap 0]]
    set net [odb::dbNet_create $block clk_free_${region}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set branch_nets $buffer $net
}
foreach iterm $registers {
    set region [region_of {*}[instance_centre [$iterm getInst]]]
    move_sink $iterm [$block findNet clk_free_${region}_out]
}

# A gate whose registers lie in one region stands at that region's tap and
# starts a branch like the free branch buffer. A gate whose registers span
# regions stands at the lowest node of the H-tree that covers them, beside
# that node's buffer and on the same input net, and drives a gated copy of
# the tree below that node down to a branch buffer at each tap that has
# some of its registers. Gated and free registers so pass the same number
# of levels, and the gate itself is never copied, since the equivalence
# checker proved no layout with copied gates (run record 020).
proc gated_copy {gate_index name gated_net regions} {
    set node [dict get $::htree $name]
    foreach child [dict get $node children] {
        if {[string match tap_* $child]} {
            set region [string range $child 4 end]
            if {$region ni $regions} continue
            lassign [dict get $::taps $region] tap_net x y
            set buffer [tap_cell clk_gated_${gate_index}_$region $::clock_branch_cell $region $gated_net]
            set net [odb::dbNet_create $::block clk_gated_${gate_index}_${region}_out]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            dict set ::gated_branches $region $buffer $net
            continue
        }
        set shared 0
        foreach region [node_regions $child] {
            if {$region in $regions} {
                set shared 1
            }
        }
        if {!$shared} continue
        set child_node [dict get $::htree $child]
        set net [structure_buffer clk_ghtree_${gate_index}_$child $::clock_htree_cell \
            [dict get $child_node x] [dict get $child_node y] $gated_net]
        lappend ::structure_nets $net
        gated_copy $gate_index $child $net $regions
    }
}

set gate_index 0
set gated_buffers 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set by_region [dict create]
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        dict lappend by_region [region_of {*}[instance_centre [$iterm getInst]]] $iterm
    }
    set regions [dict keys $by_region]
    $gate swapMaster [$db findMaster [expr {[llength $regions] == 1 ? $clock_gate_cell : $clock_tree_gate_cell}]]

    if {[llength $regions] == 1} {
        lassign [dict get $taps $regions] tap_net tap_x tap_y
        $gate setLocation [dbu $tap_x] [dbu $tap_y]
        move_sink [$gate findITerm CLK] $tap_net
        dict set branch_nets $gate $output
        puts $structure_log [format "gate %-56s %-10s %5d" [$gate getName] $regions [llength [$output getITerms]]]
        incr gate_index
        continue
    }

    # Lowest node whose taps cover every region of the gate's registers
    set home ""
    dict for {name node} $htree {
        set covered 1
        foreach region $regions {
            if {$region ni [node_regions $name]} {
                set covered 0
            }
        }
        if {$covered && ($home eq "" || [dict get $node level] > [dict get $htree $home level])} {
            set home $name
        }
    }
    set node [dict get $htree $home]
    lassign [nearest_site [dict get $node x] [dict get $node y] [[$gate getMaster] getWidth]] left low orient
    $gate setOrient $orient
    $gate setLocation $left $low
    $gate setPlacementStatus FIRM
    dict lappend taken $low [list $left [expr {$left + [[$gate getMaster] getWidth]}]]
    move_sink [$gate findITerm CLK] [dict get $node input]
    lappend structure_nets $output

    # The gated copy of the tree below the node, and each region's sinks on
    # the branch buffer at its tap
    set gated_branches [dict create]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
    gated_copy $gate_index $home $output $regions
    dict for {region entry} $gated_branches {
        lassign $entry buffer net
        foreach iterm [dict get $by_region $region] {
            $iterm connect $net
        }
        dict set branch_nets $buffer $net
        incr gated_buffers
    }
    puts $structure_log [format "gate %-56s %-10s %5d at node %s" [$gate getName] [join [lsort $regions] ,] \
        [llength [concat {*}[dict values $by_region]]] $home]
    incr gate_index
}
puts "cts: [llength $gates] gates, $gated_buffers gated branches"

# Trunk, H-tree and gated copies on the top signal layers at twice the
# spacing, and kept from every later repair. The wires keep the default
# width: sign-off's extraction gave 0.160 um M7 runs about twice the
# resistance that the router's did, and the two timers read the gated
# copies and the H-tree up to 18 ps apart at FF,
# which left register pairs short of hold at sign-off that the flow had at
# +16 ps (run record 020).
create_ndr -name clock_structure -spacing *2
foreach net $structure_nets {
    assign_ndr -ndr clock_structure -net [$net getName]
}
if {[llength [info commands route_on_layers]]} {
    route_on_layers $clock_structure_layers $structure_nets
}

# ============================================================================
#  Memory leads
# ============================================================================

# Each memory's clock pin gets a buffer of its own at the tap of its
# region, so that its lead over its capture registers is set macro by
# macro. The buffer stands at the tap and drives the wire to the pin, which
# keeps that wire off the tap's net. The wire has the structure's rule, so
# that less of its delay depends on its neighbours.
set lead_buffers {}
foreach iterm $memories {
    set memory [$iterm getInst]
    set pin [$iterm getBBox]
    set pin_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set region [region_of $pin_x $pin_y]
    set name "clk_lead_[regsub -all {[^A-Za-z0-9]+} [$memory getName] _]"
    set buffer [tap_cell $name $clock_lead_cell $region [lindex [dict get $taps $region] 0]]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    assign_ndr -ndr clock_structure -net [$net getName]
    move_sink $iterm $net
    dict set lead_buffers $buffer $memory
}

# The clock port now drives the root alone.
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_root"} {
        error "cts: [[$iterm getInst] getName] is still on the clock port's net"
    }
}

detailed_placement
check_placement

# ============================================================================
#  Subtrees below the taps
# ============================================================================

# The builder makes the subtree of each branch with its own leaf size, and
# no latency is balanced across them; the branches are evened below.
set subtree_nets [lmap net [dict values $branch_nets] {$net getName}]
lappend subtree_nets [[[$block findBTerm ctl_clk] getNet] getName]
clock_tree_synthesis -clk_nets $subtree_nets -buf_list $clock_tree_cells -apply_ndr none \
    -sink_clustering_size $subtree_leaf_size -sink_clustering_max_diameter $subtree_leaf_diameter {*}$clock_tree_options

# The branches are measured on global routes, since the structure's long
# wires come out slower than placement foretells.
set_propagated_clock [all_clocks]
global_route
estimate_parasitics -global_routing

# Rising arrival of clk at a pin at the slow corner, midway between early
# and late
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    set number {(-?[0-9.]+)}
    if {![regexp "\\(clk \\^\\) r $number:$number" $text -> early late]} {
        error "cts: no clk arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

proc pin_name {inst pin} {
    return "[$inst getName]/$pin"
}

# Register clock pins below a branch's root, through the subtree's buffers
proc branch_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend sinks [pin_name $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# Mean arrival at each branch's registers, and a probe pin on the net
# behind its root, whose arrival tells how much a chain added
set branches [dict create]
dict for {root net} $branch_nets {
    set sinks [branch_sinks $net]
    if {![llength $sinks]} {
        error "cts: branch [$root getName] clocks no register"
    }
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [slow_arrival $sink]}]
    }
    set probe ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set probe [pin_name [$iterm getInst] [[$iterm getMTerm] getName]]
            break
        }
    }
    set output [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]
    dict set branches $root [dict create mean [expr {$total / [llength $sinks]}] registers [llength $sinks] \
        probe $probe probe_arrival [slow_arrival $probe] output $output]
}

# ============================================================================
#  Evening the branches
# ============================================================================

# Buffers behind a branch's root delay it toward the latest branch, so the
# tap nets keep their loads and the latest branch stays where it is. Each
# early branch first takes a chain for its whole deficit, then single
# buffers while it is still more than the threshold early. The first
# buffer of a chain drives the branch, so it has the branch cell's size.
proc branch_arrival {root} {
    set branch [dict get $::branches $root]
    expr {[dict get $branch mean] + [slow_arrival [dict get $branch probe]] - [dict get $branch probe_arrival]}
}

set target 0.0
dict for {root branch} $branches {
    set target [expr {max($target, [branch_arrival $root])}]
}
set evening_buffers 0
set evened [dict create]
for {set round 0} {$round < $evening_rounds} {incr round} {
    set inserted 0
    dict for {root branch} $branches {
        set early [expr {$target - [branch_arrival $root]}]
        if {$early < $evening_threshold} continue
        set count [expr {$round ? 1 : 1 + max(0, int(round(($early - $evening_first_delay) / $evening_delay)))}]
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            set net  [[$root findITerm [dict get $branch output]] getNet]
            set cell [expr {[dict exists $evened $root] ? $evening_cell : $clock_branch_cell}]
            insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name clk_even -net_name clk_even_out
            dict set evened $root 1
        }
        incr inserted $count
    }
    incr evening_buffers $inserted
    if {!$inserted} break
    detailed_placement
    global_route
    estimate_parasitics -global_routing
}
puts "cts: branches evened to [format %.1f $target] ps at SS with $evening_buffers buffers"

set spread {}
dict for {root branch} $branches {
    set arrival [branch_arrival $root]
    lappend spread $arrival
    puts $structure_log [format "branch %-56s %5d %7.1f %7.1f" [$root getName] [dict get $branch registers] \
        [dict get $branch mean] $arrival]
}
puts "cts: branch means [format %.1f [tcl::mathfunc::min {*}$spread]] to [format %.1f [tcl::mathfunc::max {*}$spread]] ps at SS"

# ============================================================================
#  Memory leads against their capture registers
# ============================================================================

# Registers that a memory's outputs reach through logic alone
proc capture_mean {memory} {
    set outputs [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == output"]
    set total 0.0
    set count 0
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {![llength $clock]} continue
        set total [expr {$total + [slow_arrival [get_full_name $clock]]}]
        incr count
    }
    if {!$count} {
        error "cts: no register captures [$memory getName]"
    }
    expr {$total / $count}
}

set captures [dict create]
dict for {buffer memory} $lead_buffers {
    dict set captures $memory [capture_mean $memory]
}

# Each memory is delayed by buffers ahead of its lead buffer until it leads
# its capture registers by at most the planned lead, the threshold and the
# allowance for the routes, which give the leads lower than global routes
# do.
for {set round 0} {$round < $evening_rounds} {incr round} {
    set inserted 0
    dict for {buffer memory} $lead_buffers {
        set lead [expr {[dict get $captures $memory] - [slow_arrival [pin_name $memory clk]]}]
        set excess [expr {$lead - $macro_clock_lead - $lead_route_allowance}]
        if {$excess < $evening_threshold} continue
        set count [expr {$round ? 1 : max(1, int($excess / $evening_delay))}]
        for {set cell 0} {$cell < $count} {incr cell} {
            insert_buffer -buffer_cell $evening_cell -load_pins [get_pins [pin_name $buffer A]] \
                -buffer_name clk_lead_even -net_name clk_lead_even_out
        }
        incr inserted $count
    }
    if {!$inserted} break
    detailed_placement
    global_route
    estimate_parasitics -global_routing
}
dict for {buffer memory} $lead_buffers {
    set lead [expr {[dict get $captures $memory] - [slow_arrival [pin_name $memory clk]]}]
    puts $structure_log [format "memory %-56s capture %7.1f lead %6.1f" [$memory getName] [dict get $captures $memory] $lead]
}

# Structure cells stay as placed and sized through every repair.
foreach inst [$block getInsts] {
    if {[regexp {^clk_(root|trunk|htree|ghtree|gated|free|lead|even)} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net $structure_nets {
    set_dont_touch [get_nets [$net getName]]
}
close $structure_log


# ============================================================================
#  Scan chains and timing repair
# ============================================================================

# The chains are stitched again, neighbours now on one leaf of the tree
source $flow_dir/scan_stitch.tcl

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Setup repair on global routes, on which the branches were evened:
# placement's estimate prices the structure's wide wires at M5's default
# and put the branches up to 107 ps apart where the routes have them within
# 38 ps. Hold is repaired on the extracted routes alone; repaired here on
# placement's estimate, it took 5,268 cells, most of which the routes did
# not need (run record 020).
global_route
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement

# ============================================================================
#  Reports
# ============================================================================

estimate_parasitics -global_routing

report_stage $reports

save_stage cts
