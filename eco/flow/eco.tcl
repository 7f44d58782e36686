# ============================================================================
#  eco.tcl  Cancel-only ECO on a routed layout of release 1.1
# ============================================================================

set flow_dir [file dirname [info script]]
set timing_corners {slow fast}
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(FLOW_OUT)
source $::env(ECO_CELLS)

set log [open $reports/eco.rpt w]
proc note {text} {
    puts $::log $text
    puts "eco: $text"
}

# ============================================================================
#  Start layout
# ============================================================================

# Every start cell is locked for the placer and untouchable for repair, so
# that only the added cells move and only the nets that the ECO joins can
# be buffered.
set start_count  0
set registers    {}
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
    incr start_count
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set registers [string map {\\ {}} [lindex [split [$inst getName] "\$"] 0]] $inst
    }
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
note "start layout: $start_count cells, [dict size $registers] scan flops"

# The global routes stand from here, so that the router sees each change
global_route -start_incremental

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the start layout"
    }
    return [dict get $::registers $name]
}

# Net behind a port's input buffer, which may also be a repair buffer
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Bus bits in names are escaped as in the rest of the layout
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# ============================================================================
#  Connections of the added logic
# ============================================================================

# Inputs read the inverted outputs of existing registers and two ports.
# Each changed register's data pin takes the logic's output, and the net
# that fed it becomes the logic's input.
set inputs  {}
set outputs {}
proc reads {port net} {
    dict set ::inputs $port $net
}
proc drives_data {port_old port_new register_name} {
    set data [[register $register_name] findITerm D]
    dict set ::inputs  $port_old [$data getNet]
    dict set ::outputs $port_new $data
}

reads rst_n            [port_net rst_n]
reads scan_mode        [port_net scan_mode]
reads reset_stage_n    [[[register u_core_reset.second_stage] findITerm QN] getNet]
reads access_pending_n [[[register u_control.access_pending] findITerm QN] getNet]
reads access_we_n      [[[register u_control.access_we] findITerm QN] getNet]
reads access_bit0_n    [[[register u_control.access_bit0] findITerm QN] getNet]
reads transfer_n       [[[register u_control.transfer_q] findITerm QN] getNet]
reads cancel_n         [[[register u_canonicalizer.cd2_cancel] findITerm QN] getNet]
for {set bit 0} {$bit < 10} {incr bit} {
    reads "access_index_n\[$bit\]" [[[register "u_control.access_index\[$bit\]"] findITerm QN] getNet]
}
for {set bit 0} {$bit < 4} {incr bit} {
    reads "transfer_kind_n\[$bit\]"   [[[register "u_control.transfer_kind\[$bit\]"] findITerm QN] getNet]
    reads "transfer_reason_n\[$bit\]" [[[register "u_control.transfer_reason\[$bit\]"] findITerm QN] getNet]
}
for {set bit 0} {$bit < 32} {incr bit} {
    drives_data "read_value_old\[$bit\]" "read_value\[$bit\]" "u_control.core_rdata\[$bit\]"
}

# Reason bits 95 to 98 of the canonical order
for {set bit 0} {$bit < 4} {incr bit} {
    drives_data "reason_old\[$bit\]" "reason\[$bit\]" "u_canonicalizer.out_order\[[expr {95 + $bit}]\]"
}

# An output that the logic passes straight through leaves its register alone
foreach pass $eco_passes {
    lassign $pass output input
    dict unset outputs $output
}

# ============================================================================
#  Added cells
# ============================================================================

# Plain flops become the scan flop of the same drive, as in the flow's scan
# stage, and the logic keeps to the threshold of most of the slice. Scan
# inputs and enables are joined with the chains below.
set added   {}
set flops   {}
set nets    {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set master [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} $master -> drive]} {
        set master SDFHx${drive}_ASAP7_75t_L
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    lappend added $inst
    foreach {pin signal} $pins {
        lassign $signal kind signal_name
        set iterm [$inst findITerm $pin]
        if {$kind eq "port" && $signal_name eq "clk"} {
            lappend flops $inst
            continue
        }
        if {$kind eq "port" && [dict exists $inputs $signal_name]} {
            set net [dict get $inputs $signal_name]
        } elseif {$kind eq "port" && [dict exists $outputs $signal_name]} {
            set net_name [escaped "eco_cancel_only_$signal_name"]
            if {![dict exists $nets $net_name]} {
                dict set nets $net_name [odb::dbNet_create $block $net_name]
            }
            set net [dict get $nets $net_name]
        } elseif {$kind eq "net"} {
            if {![dict exists $nets $signal_name]} {
                dict set nets $signal_name [odb::dbNet_create $block $signal_name]
            }
            set net [dict get $nets $signal_name]
        } else {
            error "eco: port $signal_name of the added logic has no connection"
        }
        $iterm connect $net
        touch $net
    }
}

dict for {port data} $outputs {
    touch [$data getNet]
    $data disconnect
    $data connect [dict get $nets [escaped "eco_cancel_only_$port"]]
}
note "added logic: [llength $added] cells, [llength $flops] of them scan flops, [dict size $outputs] data pins rejoined"

# ============================================================================
#  Placement in free sites
# ============================================================================

# Each added cell goes to the mean place of the pins that it joins, found
# for cells that join only added cells by a few rounds of averaging.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_added {}
foreach inst $added { dict set is_added [$inst getName] 1 }
set target {}
foreach inst $added { dict set target [$inst getName] {} }
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $is_added [$other_inst getName]]} {
                    set place [dict get $target [$other_inst getName]]
                    if {$place eq {}} continue
                } else {
                    set place [centre $other_inst]
                }
                lappend xs [lindex $place 0]
                lappend ys [lindex $place 1]
            }
        }
        if {[llength $xs]} {
            dict set target [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                                  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

# Free sites are the fill and decap cells of each row, which give way to
# the added cells. The placer then fills what they leave.
proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set fill_by_row {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set free {}
dict for {y cells} $fill_by_row {
    set intervals {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1
        if {[llength $intervals] && [lindex $intervals end 1] == $x0} {
            lset intervals end 1 $x1
        } else {
            lappend intervals [list $x0 $x1]
        }
    }
    dict set free $y $intervals
}

set removed_fill 0
set placed_width {}
proc place_near {inst tx ty} {
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {y intervals} $::free {
        set dy [expr {abs($y - $ty)}]
        if {$best ne {} && $dy >= [lindex $best 0]} continue
        lassign [dict get $::rows $y] row_x0 row_x1 orient site
        foreach interval $intervals {
            lassign $interval x0 x1
            if {$x1 - $x0 < $width} continue
            set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
            set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
            if {$x + $width > $x1} {
                set x [expr {$x - $site}]
            }
            if {$x < $x0} continue
            set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $x $y]
            }
        }
    }
    if {$best eq {}} {
        error "eco: no free sites for [$inst getName]"
    }
    lassign $best cost x y
    set x_end [expr {$x + $width}]

    # Fill under the cell goes
    set kept {}
    foreach cell [dict get $::fill_by_row $y] {
        lassign $cell x0 x1 fill
        if {$x0 < $x_end && $x1 > $x} {
            $fill setDoNotTouch 0
            odb::dbInst_destroy $fill
            incr ::removed_fill
        } else {
            lappend kept $cell
        }
    }
    dict set ::fill_by_row $y $kept
    set intervals {}
    foreach interval [dict get $::free $y] {
        lassign $interval x0 x1
        if {$x0 < $x_end && $x1 > $x} {
            if {$x > $x0} { lappend intervals [list $x0 $x] }
            if {$x1 > $x_end} { lappend intervals [list $x_end $x1] }
        } else {
            lappend intervals $interval
        }
    }
    dict set ::free $y $intervals

    $inst setOrient [lindex [dict get $::rows $y] 2]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict set ::placed_width [$inst getName] $width
}

# A cell that repair resized gives back its sites and is placed again
proc place_again {inst} {
    set box [$inst getBBox]
    set y [$box yMin]
    set x0 [$box xMin]
    set x1 [expr {$x0 + [dict get $::placed_width [$inst getName]]}]
    set intervals [lsort -integer -index 0 [concat [dict get $::free $y] [list [list $x0 $x1]]]]
    set merged {}
    foreach interval $intervals {
        if {[llength $merged] && [lindex $merged end 1] >= [lindex $interval 0]} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $interval 1])}]
        } else {
            lappend merged $interval
        }
    }
    dict set ::free $y $merged
    lassign [centre $inst] x
    place_near $inst $x [expr {$y + ([$box yMax] - $y) / 2}]
}

# Registers first, as the widest cells
set order $flops
foreach inst $added {
    if {[lsearch -exact $flops $inst] < 0} { lappend order $inst }
}
foreach inst $order {
    set place [dict get $target [$inst getName]]
    if {$place eq {}} {
        error "eco: [$inst getName] joins no placed cell"
    }
    place_near $inst {*}$place
}
note "placement: [llength $order] cells in free sites, $removed_fill fill and decap cells removed under them"

# ============================================================================
#  Clock leaves
# ============================================================================

# Ungated leaves of clk: nets behind the root through buffers and inverters
# alone that drive register clock pins
proc ungated_leaves {} {
    set nets [list [[$::block findBTerm clk] getNet]]
    set leaves {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        set sinks 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

set leaf_places {}
foreach net [ungated_leaves] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    dict set leaf_places [$net getName] [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Each added flop joins the nearest ungated leaf that stays under 32 pins
# and takes no more than four added flops, so that no leaf slows by much,
# and takes that leaf's scan neighbours.
set leaf_of {}
set touched_leaves {}
set leaf_added {}
foreach inst $flops {
    lassign [centre $inst] x y
    set best {}
    dict for {name entry} $leaf_places {
        lassign $entry net lx ly
        if {[llength [$net getITerms]] >= 31 || [dict exists $::leaf_added [$net getName]] && [dict get $::leaf_added [$net getName]] >= 4} continue
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    set net [lindex $best 1]
    [$inst findITerm CLK] connect $net
    dict set leaf_of [$inst getName] $net
    dict incr touched_leaves [$net getName]
    dict incr leaf_added [$net getName]
    touch $net
}
dict for {name count} $touched_leaves {
    set net [lindex [dict get $leaf_places $name] 0]
    note "leaf $name: $count added flops, [llength [$net getITerms]] pins"
}

# ============================================================================
#  Scan chains
# ============================================================================

# A chain is read from its scan input through each flop's scan input pin to
# the scan output's buffer. The net into each pin is the path from the one
# before it, hold buffers included.
proc scan_pins_from {net out_buffer} {
    set pins {}
    set todo [list $net]
    while {[llength $todo]} {
        set current [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend pins $iterm
            } elseif {$iterm eq $out_buffer} {
                lappend pins $iterm
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
    }
    return $pins
}

set core_chains 15
set chains {}
set feed {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set out_buffer {}
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set out_buffer [[$iterm getInst] findITerm A] }
    }
    set elements {}
    set source "in$chain"
    set net [port_net "scan_in\[$chain\]"]
    while 1 {
        set pins [scan_pins_from $net $out_buffer]
        if {[llength $pins] != 1} {
            error "eco: chain $chain reaches [llength $pins] scan pins from [$net getName] after [llength $elements] flops"
        }
        set pin [lindex $pins 0]
        dict set feed $source [$pin getNet]
        if {$pin eq $out_buffer} break
        set inst [$pin getInst]
        lappend elements [$inst getName]
        set source [$inst getName]
        set net [[$inst findITerm QN] getNet]
    }
    dict set chains $chain $elements
}
set start_lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
note "chains before: $start_lengths"

proc position {name} {
    return [centre [$::block findInst $name]]
}

# Each added flop goes between two flops of a core chain, after the nearest
# flop on its own leaf, or else the nearest flop, and never between a
# synchronizer's two stages.
foreach inst $flops {
    set leaf [dict get $leaf_of [$inst getName]]
    lassign [centre $inst] x y
    set best {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set elements [dict get $chains $chain]
        for {set i 0} {$i < [llength $elements] - 1} {incr i} {
            set name [lindex $elements $i]
            if {[string match *first_stage* $name]} continue
            set flop [$block findInst $name]
            lassign [centre $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {[[$flop findITerm CLK] getNet] ne $leaf} {
                set distance [expr {$distance + 1000000}]
            }
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $chain $i]
            }
        }
    }
    lassign $best distance chain i
    dict set chains $chain [linsert [dict get $chains $chain] [expr {$i + 1}] [$inst getName]]

    # The scan enable comes from the branch of the flop before it
    set enable [[[$block findInst [lindex [dict get $chains $chain] $i]] findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    touch $enable
}

# The chains are evened by moving flops at band boundaries one chain over:
# chain k ends next to where chain k+1 starts, by the east edge. Each core
# chain gains two or three flops, the shortest three.
set lengths [lrange $start_lengths 0 [expr {$core_chains - 1}]]
set gain [lrepeat $core_chains 2]
set extra [expr {[llength $flops] - 2 * $core_chains}]
set by_length [lsort -integer -indices $lengths]
for {set i 0} {$i < $extra} {incr i} {
    lset gain [lindex $by_length [expr {$i % $core_chains}]] [expr {[lindex $gain [lindex $by_length [expr {$i % $core_chains}]]] + 1}]
}
for {set chain 0} {$chain < $core_chains - 1} {incr chain} {
    set want [expr {[lindex $lengths $chain] + [lindex $gain $chain]}]
    set here [dict get $chains $chain]
    set next [dict get $chains [expr {$chain + 1}]]
    set move [expr {$want - [llength $here]}]
    if {$move > 0} {
        # The next chain's first flops join this chain's end
        if {[string match *first_stage* [lindex $next [expr {$move - 1}]]]} { incr move }
        set here [concat $here [lrange $next 0 [expr {$move - 1}]]]
        set next [lrange $next $move end]
    } elseif {$move < 0} {
        # This chain's last flops join the next chain's start
        set cut [expr {[llength $here] + $move}]
        if {[string match *first_stage* [lindex $here [expr {$cut - 1}]]]} { incr cut -1 }
        set next [concat [lrange $here $cut end] $next]
        set here [lrange $here 0 [expr {$cut - 1}]]
    }
    dict set chains $chain $here
    dict set chains [expr {$chain + 1}] $next
}
set end_lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
note "chains after: $end_lengths"

# Stitching: where a pin's predecessor changed, it takes the path that left
# its new predecessor, so every path keeps its hold buffers and serves one
# pin. An added flop's path is its own output.
set restitched 0
set joins {}
dict for {chain elements} $chains {
    set source "in$chain"
    set out_buffer {}
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set out_buffer [[$iterm getInst] findITerm A] }
    }
    foreach name [concat $elements [list OUT]] {
        set pin [expr {$name eq "OUT" ? $out_buffer : [[$block findInst $name] findITerm SI]}]
        if {[dict exists $feed $source]} {
            set path [dict get $feed $source]
        } else {
            set path [[[$block findInst $source] findITerm QN] getNet]
        }
        if {[$pin getNet] ne $path} {
            lappend joins [list $pin $path]
        }
        set source $name
    }
}
foreach join $joins {
    lassign $join pin path
    touch [$pin getNet]
    $pin disconnect
}
foreach join $joins {
    lassign $join pin path
    $pin connect $path
    touch $path
    incr restitched
}

# A join straight from one flop's output to a flop on another leaf gets a
# delay cell, since repair can't buffer between two untouchable cells and
# such a hop can stand within a few picoseconds of the hold margin.
set delay_cell [$db findMaster HB2xp67_ASAP7_75t_L]
set delays 0
foreach join $joins {
    lassign $join pin path
    if {[[$pin getMTerm] getName] ne "SI"} continue
    set driver {}
    foreach iterm [$path getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {} || ![string match SDFH* [[$driver getMaster] getName]]} continue
    if {[[$driver findITerm CLK] getNet] eq [[[$pin getInst] findITerm CLK] getNet]} continue
    set delay [odb::dbInst_create $block $delay_cell "eco_scan_hold_$delays"]
    set net [odb::dbNet_create $block "eco_scan_hold_net_$delays"]
    $pin disconnect
    [$delay findITerm A] connect $path
    [$delay findITerm Y] connect $net
    $pin connect $net
    touch $net
    dict set is_added [$delay getName] 1
    lassign [centre [$pin getInst]] x y
    place_near $delay $x $y
    incr delays
}
note "scan: $delays delay cells ahead of scan inputs that join two leaves"
note "scan: $restitched scan pins joined again"

# ============================================================================
#  Repair and routing
# ============================================================================

# Only nets that the ECO joined may be buffered. Start cells stay as they
# are, the tree's included.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
note "nets joined or changed: [dict size $touched]"

proc route_touched {} {
    dict for {name net} $::touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::reports/congestion_eco.rpt
    detailed_route -output_drc $::reports/route_drc.rpt -droute_end_iter 64
}

# Cells that repair adds take free sites like the added logic
proc place_repair_cells {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[dict exists $::placed_width [$inst getName]]
            && [dict get $::placed_width [$inst getName]] != [[$inst getMaster] getWidth]} {
            place_again $inst
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
            continue
        }
        if {[dict exists $::placed_width [$inst getName]] || [dict exists $::start_status [$inst getName]]} continue
        dict set ::is_added [$inst getName] 1
        lassign [centre $inst] x y
        place_near $inst $x $y
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        incr count
    }
    return $count
}

# Electrical repair keeps to the nets that the ECO made: the placement
# estimate of a routed start net is no guide, and a buffer on one would
# slow its paths.
proc repair_new_nets {} {
    set held {}
    dict for {name net} $::touched {
        if {[dict exists $::start_nets $name]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design {*}$::repair_design_options
    foreach net $held { $net setDoNotTouch 0 }
}

estimate_parasitics -placement
repair_new_nets
note "repair before routing: [place_repair_cells] cells placed or placed again"
route_touched

# Timing on the extracted routes, then a second round for any repair
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_new_nets
unset_dont_use $hold_cells
repair_timing -setup -skip_pin_swap

# Hold buffers go in front of a rejoined scan input only where repair may
# touch the flops at both ends of the join. They are freed for this step
# alone, and must keep their size.
set freed {}
foreach join $joins {
    lassign $join pin path
    lappend freed [$pin getInst]
    foreach iterm [$path getITerms] {
        if {[$iterm isOutputSignal]} { lappend freed [$iterm getInst] }
    }
}
foreach inst $freed { $inst setDoNotTouch 0 }
repair_timing -hold -hold_margin $hold_margin
foreach inst $freed {
    $inst setDoNotTouch 1
    if {[dict exists $start_master [$inst getName]] && [dict get $start_master [$inst getName]] ne [[$inst getMaster] getName]} {
        error "eco: hold repair resized the start cell [$inst getName]"
    }
}
set_dont_use $hold_cells
set repaired [place_repair_cells]
note "repair on the routes: $repaired cells placed or placed again"
if {$repaired} {
    route_touched
}

# Fill where the fill gave way, and the start cells back to placed
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose -report_file_name $reports/placement.rpt

close $log
save_stage eco
write_verilog $reports/eco.v

# ============================================================================
#  Reports
# ============================================================================

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $reports
check_antennas -report_file $reports/antenna.rpt
