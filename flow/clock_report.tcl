# ============================================================================
#  clock_report.tcl  Clock tree figures of the routed layout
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

set reports $::env(FLOW_OUT)

# Any figure that can't be read stops the report, so that no blank or zero
# stands in the table for it.
proc fail {message} {
    error "clock report: $message"
}

set scenes [lmap scene [get_scenes] {get_property $scene name}]
foreach corner $timing_corners {
    if {$corner ni $scenes} {
        fail "corner $corner is not loaded"
    }
}

with_output_to_variable units {report_units}
if {![regexp {time\s+1ps} $units]} {
    fail "the time unit is not 1 ps"
}

# Parasitics of the routed wires, through a SPEF so that the timer of either
# tool reads them. Sign-off's own SPEF of each corner may be given instead,
# since its extraction prices the structure's wide M7 runs as default-width
# wires.
if {[info exists ::env(CLOCK_REPORT_SPEF_SLOW)] && $::env(CLOCK_REPORT_SPEF_SLOW) ne ""} {
    foreach {corner variable} {slow CLOCK_REPORT_SPEF_SLOW fast CLOCK_REPORT_SPEF_FAST} {
        if {![file exists $::env($variable)]} {
            fail "no SPEF $::env($variable) for corner $corner"
        }
        read_spef -corner $corner $::env($variable)
    }
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $reports/clock_report.spef
    read_spef $reports/clock_report.spef
    file delete $reports/clock_report.spef
}

# ============================================================================
#  Clock networks
# ============================================================================

# Buffers, inverters and gates from the clock port to the sinks, walked net
# by net. Depth counts the buffers and inverters on the way to each sink.
proc clock_network {clock} {
    set port [get_ports -quiet $clock]
    if {[llength $port] != 1} {
        fail "no port $clock"
    }
    set network [dict create buffers 0 inverters 0 gates 0 depths {} levels {} sink_pins {} gate_pins {} tree_pins {} \
        drivers [list $clock] gated {}]
    set pending [list [list [get_nets -of_objects $port] 0 0 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net depth level gated
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer]} {
                set kind buffers
            } elseif {[get_property $cell is_inverter]} {
                set kind inverters
            } elseif {[get_property $cell is_clock_gate]} {
                set kind gates
            } elseif {[get_property $pin is_register_clock]} {
                dict lappend network sink_pins $pin
                dict lappend network depths $depth
                dict lappend network levels $level
                dict lappend network gated $gated
                continue
            } else {
                fail "$clock reaches [get_full_name $pin], which is neither a tree cell nor a sink"
            }
            dict incr network $kind
            if {$kind eq "gates"} {
                dict lappend network gate_pins $pin
                set next_depth $depth
                set next_gated 1
            } else {
                dict lappend network tree_pins $pin
                set next_depth [expr {$depth + 1}]
                set next_gated $gated
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                dict lappend network drivers [get_full_name $output]
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next]} {
                    lappend pending [list $next $next_depth [expr {$level + 1}] $next_gated]
                }
            }
        }
    }
    if {![llength [dict get $network depths]]} {
        fail "$clock reaches no sink"
    }
    return $network
}

set clocks {clk ctl_clk}
foreach clock $clocks {
    set network($clock) [clock_network $clock]
}

# Every net of the trees must carry extracted parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name ne "" && ![string match "Found *" $name]} {
        dict set unannotated $name 1
    }
}
foreach clock $clocks {
    foreach driver [dict get $network($clock) drivers] {
        if {[dict exists $unannotated $driver]} {
            fail "the $clock net driven by $driver has no extracted parasitics"
        }
    }
}

# ============================================================================
#  Arrivals
# ============================================================================

# Rising-edge arrival of a clock at a pin, midway between early and late.
# The early and late derates are symmetric, so the midpoint is the arrival
# without them.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set number {(-?[0-9.]+)}
    if {![regexp "\\($clock \\^\\) r $number:$number" $text -> early late]} {
        fail "no rising $clock arrival at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2.0}
}

# Sinks of the core clock by instance: registers, and memories apart
set registers {}
set memories  {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    set name [get_full_name $cell]
    set times {}
    foreach corner $timing_corners {
        dict set times $corner [clock_arrival $pin clk $corner]
    }
    if {[get_property $cell is_memory]} {
        dict set memories $name $times
    } else {
        dict set registers $name $times
        dict set register_leaf $name [get_full_name [get_nets -of_objects $pin]]
    }
}
if {![dict size $registers]} {
    fail "clk reaches no register"
}

# Every memory of the layout is clocked by clk.
foreach cell [get_cells -filter "is_memory == 1"] {
    if {![dict exists $memories [get_full_name $cell]]} {
        fail "memory [get_full_name $cell] has no clk arrival"
    }
}

set control_registers {}
foreach pin [all_registers -rise_clock ctl_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    foreach corner $timing_corners {
        dict set control_registers [get_full_name $cell] $corner [clock_arrival $pin ctl_clk $corner]
    }
}
if {![dict size $control_registers]} {
    fail "ctl_clk reaches no register"
}

# A register on neither clock's rising edge would drop out of every figure.
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $registers $name] && ![dict exists $memories $name] && ![dict exists $control_registers $name] \
            && ![get_property [get_cells -of_objects $pin] is_clock_gate]} {
        fail "register $name is clocked by neither clk nor ctl_clk on the rising edge"
    }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Arrivals of the named instances at one corner
proc arrivals {sinks names corner} {
    lmap name $names { dict get $sinks $name $corner }
}


proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# ============================================================================
#  Registers left out and their leaves
# ============================================================================

# Names in a file, one to a line, with escapes dropped
proc read_names {path} {
    if {[catch {open $path} file]} {
        fail "cannot read $path"
    }
    set names {}
    foreach line [split [read $file] \n] {
        set name [string map {\\ {}} [string trim $line]]
        if {$name ne "" && ![string match #* $name]} {
            lappend names $name
        }
    }
    close $file
    return $names
}

# Registers named in the file CLOCK_REPORT_EXCLUDE are left out of the mean
# at existing registers, and the leaves that clock them are reported apart.
# The file CLOCK_REPORT_LEAVES names the leaves instead, so that a layout
# from before the registers were added is reported on the same leaves.
set excluding [expr {[info exists ::env(CLOCK_REPORT_EXCLUDE)] && $::env(CLOCK_REPORT_EXCLUDE) ne ""}]
set leaf_file [expr {[info exists ::env(CLOCK_REPORT_LEAVES)] ? $::env(CLOCK_REPORT_LEAVES) : ""}]
set excluded {}
set existing [dict keys $registers]
set leaves {}
if {$excluding} {
    set left_out {}
    foreach name [read_names $::env(CLOCK_REPORT_EXCLUDE)] {
        dict set left_out $name 1
    }
    set existing {}
    dict for {name times} $registers {
        if {[dict exists $left_out [string map {\\ {}} $name]]} {
            lappend excluded $name
        } else {
            lappend existing $name
        }
    }
    if {![llength $existing]} {
        fail "every register of clk is left out"
    }
    set leaves [lsort -unique [lmap name $excluded { dict get $register_leaf $name }]]
}
if {$leaf_file ne ""} {
    set leaves [read_names $leaf_file]
}

# Existing and added registers of each leaf
set leaf_registers {}
set leaf_added {}
foreach leaf $leaves {
    dict set leaf_registers $leaf {}
    dict set leaf_added $leaf 0
}
foreach name $existing {
    set leaf [dict get $register_leaf $name]
    if {[dict exists $leaf_registers $leaf]} {
        dict lappend leaf_registers $leaf $name
    }
}
foreach name $excluded {
    dict incr leaf_added [dict get $register_leaf $name]
}
foreach leaf $leaves {
    if {![llength [dict get $leaf_registers $leaf]]} {
        fail "leaf $leaf clocks no existing register"
    }
}

# ============================================================================
#  Memory groups and their capture registers
# ============================================================================

# Group, title, memory cell, instance pattern and count
set memory_groups {
    levels     "Level rows"       fakeram_256x128  *u_level_engine.g_level*       16
    pool       "Order pool"       fakeram_256x64   *u_level_engine.u_pool.*        4
    directory  "Directory"        fakeram7_64x256  *u_directory.*                  2
    signature  "Signature state"  fakeram_256x64   *u_level_engine.u_state_ram*    1
}

set grouped 0
set group_captures {}
foreach {group title master pattern count} $memory_groups {
    set cells [get_cells -quiet -filter "ref_name == $master" $pattern]
    if {[llength $cells] != $count} {
        fail "group $group: $count memories $master $pattern expected, [llength $cells] found"
    }
    incr grouped $count

    # Registers that the memories' outputs reach through logic alone
    set offsets {}
    set group_registers {}
    foreach cell $cells {
        set memory [get_full_name $cell]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set captures {}
        foreach pin [get_fanout -from $outputs -endpoints_only] {
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $registers $name]} {
                dict set captures $name 1
            }
        }
        if {![dict size $captures]} {
            fail "group $group: no register captures $memory"
        }
        foreach corner $timing_corners {
            set launch [dict get $memories $memory $corner]
            set at_captures [arrivals $registers [dict keys $captures] $corner]
            foreach capture $at_captures {
                dict lappend offsets $corner [expr {$capture - $launch}]
            }
            dict set memory_lead $memory $corner [expr {[mean $at_captures] - $launch}]
        }
        set group_registers [dict merge $group_registers $captures]
    }
    set group_offsets($group) $offsets
    dict set group_captures $group [dict size $group_registers]
}
if {$grouped != [dict size $memories]} {
    fail "[dict size $memories] memories are clocked, $grouped are in groups"
}

# ============================================================================
#  Port registers
# ============================================================================

# Registers on the paths from and to the order, report and top-of-book links
set link_inputs  [get_ports -filter "direction == input" {ord_* rpt_* tob_*}]
set link_outputs [get_ports -filter "direction == output" {ord_* rpt_* tob_*}]
if {![llength $link_inputs] || ![llength $link_outputs]} {
    fail "no link ports found"
}
set port_registers {}
foreach pin [get_fanout -from $link_inputs -endpoints_only] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
        dict set port_registers $name 1
    }
}
foreach pin [get_fanin -to $link_outputs -startpoints_only] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
        dict set port_registers $name 1
    }
}
if {![dict size $port_registers]} {
    fail "no register found on the link ports' paths"
}

# ============================================================================
#  Clock slew
# ============================================================================

# Greatest slew at a set of clock pins, and the pin
proc clock_slew {pins corner} {
    set worst {}
    foreach pin $pins {
        with_output_to_variable text {report_slews -scenes $corner -digits 4 $pin}
        set number {([0-9.]+)}
        if {![regexp "\\^ $number:$number v $number:$number" $text -> rise_min rise_max fall_min fall_max]} {
            fail "no slew at [get_full_name $pin] at the $corner corner"
        }
        set slew [expr {max($rise_max, $fall_max)}]
        if {$worst eq "" || $slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
    }
    if {$worst eq ""} {
        fail "no clock pins to read a slew at"
    }
    return $worst
}

# ============================================================================
#  Report
# ============================================================================

# Figures by name and corner, checked as numbers
set figures {}
proc figure {key corner value} {
    if {![string is double -strict $value]} {
        fail "$key at $corner is not a number: '$value'"
    }
    dict set ::figures $key $corner $value
}

foreach corner $timing_corners {
    set at_registers [arrivals $registers [dict keys $registers] $corner]
    set at_memories  [arrivals $memories [dict keys $memories] $corner]
    set at_sinks     [concat $at_registers $at_memories]
    set at_ports     [arrivals $registers [dict keys $port_registers] $corner]
    set at_control   [arrivals $control_registers [dict keys $control_registers] $corner]

    figure register_insertion_min  $corner [tcl::mathfunc::min {*}$at_registers]
    figure register_insertion_max  $corner [tcl::mathfunc::max {*}$at_registers]
    figure register_insertion_mean $corner [mean $at_registers]
    if {$excluding} {
        figure existing_register_insertion_mean $corner [mean [arrivals $registers $existing $corner]]
    }
    foreach leaf $leaves {
        figure ${leaf}_insertion_mean $corner [mean [arrivals $registers [dict get $leaf_registers $leaf] $corner]]
    }
    figure memory_insertion_min    $corner [tcl::mathfunc::min {*}$at_memories]
    figure memory_insertion_max    $corner [tcl::mathfunc::max {*}$at_memories]
    figure memory_insertion_mean   $corner [mean $at_memories]
    figure skew_sinks              $corner [spread $at_sinks]
    figure skew_registers          $corner [spread $at_registers]

    foreach {group title master pattern count} $memory_groups {
        set offsets [dict get $group_offsets($group) $corner]
        figure ${group}_capture_min $corner [tcl::mathfunc::min {*}$offsets]
        figure ${group}_capture_max $corner [tcl::mathfunc::max {*}$offsets]
    }

    set port_mean [mean $at_ports]
    set register_mean [mean $at_registers]
    figure port_skew           $corner [spread $at_ports]
    figure port_from_own_mean  $corner [tcl::mathfunc::max {*}[lmap time $at_ports {expr {abs($time - $port_mean)}}]]
    figure port_from_mean      $corner [tcl::mathfunc::max {*}[lmap time $at_ports {expr {abs($time - $register_mean)}}]]

    figure control_insertion_min  $corner [tcl::mathfunc::min {*}$at_control]
    figure control_insertion_max  $corner [tcl::mathfunc::max {*}$at_control]
    figure control_insertion_mean $corner [mean $at_control]

    foreach {clock kind} {clk sink clk gate clk tree ctl_clk sink ctl_clk tree} {
        lassign [clock_slew [dict get $network($clock) ${kind}_pins] $corner] slew pin
        figure ${clock}_${kind}_slew $corner $slew
        dict set slew_pins ${clock}_${kind}_slew $corner $pin
    }
}

foreach clock $clocks {
    set depths [dict get $network($clock) depths]
    figure ${clock}_buffers   tree [dict get $network($clock) buffers]
    figure ${clock}_inverters tree [dict get $network($clock) inverters]
    figure ${clock}_gates     tree [dict get $network($clock) gates]
    figure ${clock}_sinks     tree [llength $depths]
    figure ${clock}_depth_min tree [tcl::mathfunc::min {*}$depths]
    figure ${clock}_depth_max tree [tcl::mathfunc::max {*}$depths]
}
foreach {group title master pattern count} $memory_groups {
    figure ${group}_captures tree [dict get $group_captures $group]
}
figure port_registers tree [dict size $port_registers]
if {$excluding} {
    figure excluded_registers tree [llength $excluded]
}
foreach leaf $leaves {
    figure ${leaf}_registers tree [llength [dict get $leaf_registers $leaf]]
    figure ${leaf}_added     tree [dict get $leaf_added $leaf]
}

# ============================================================================
#  Levels, branches and the other outline
# ============================================================================

# Levels from the root to each register, gates counted with buffers
set level_counts [dict create]
set gated_levels {}
set free_levels  {}
foreach pin [dict get $network(clk) sink_pins] level [dict get $network(clk) levels] gated [dict get $network(clk) gated] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    dict incr level_counts $level
    if {$gated} {
        lappend gated_levels $level
    } else {
        lappend free_levels $level
    }
}
set usual_level [lindex [lsort -integer -stride 2 -index 1 -decreasing $level_counts] 0]
set off_level 0
dict for {level count} $level_counts {
    if {abs($level - $usual_level) > 1} {
        incr off_level $count
    }
}
figure clk_level_usual        tree $usual_level
figure clk_level_min          tree [tcl::mathfunc::min {*}[dict keys $level_counts]]
figure clk_level_max          tree [tcl::mathfunc::max {*}[dict keys $level_counts]]
figure clk_registers_off_level tree $off_level
if {[llength $gated_levels]} {
    figure clk_gated_level_min tree [tcl::mathfunc::min {*}$gated_levels]
    figure clk_gated_level_max tree [tcl::mathfunc::max {*}$gated_levels]
}
figure clk_free_level_min tree [tcl::mathfunc::min {*}$free_levels]
figure clk_free_level_max tree [tcl::mathfunc::max {*}$free_levels]

# Branches: each clock gate and each free branch buffer at a tap, with the
# mean arrival at the registers below it
proc branch_registers {cell} {
    set names {}
    set pending [get_pins -of_objects $cell -filter "direction == output"]
    while {[llength $pending]} {
        set pending [lassign $pending output]
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set load [get_cells -of_objects $pin]
            if {[get_property $load is_buffer] || [get_property $load is_inverter]} {
                lappend pending {*}[get_pins -of_objects $load -filter "direction == output"]
            } elseif {[get_property $pin is_register_clock] && ![get_property $load is_memory]} {
                lappend names [get_full_name $load]
            }
        }
    }
    return $names
}

# A gate that drives a gated copy of the H-tree is not a branch; the branch
# buffers at the taps below it are.
set branches {}
set branch_roots [concat [get_cells -quiet clk_free_*] [get_cells -quiet clk_gated_*]]
foreach cell [get_cells -quiet -filter "is_clock_gate == 1"] {
    set loads [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
        [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]]
    if {![llength [lsearch -all -inline -glob [lmap load $loads {get_full_name $load}] clk_g*]]} {
        lappend branch_roots $cell
    }
}
foreach cell $branch_roots {
    set names [branch_registers $cell]
    if {![llength $names] || ![dict exists $registers [lindex $names 0]]} continue
    set input [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
    if {![llength $input]} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
    }
    set entry [list registers [llength $names]]
    foreach corner $timing_corners {
        dict set entry root_$corner [clock_arrival [lindex $input 0] clk $corner]
        dict set entry mean_$corner [mean [arrivals $registers $names $corner]]
    }
    dict set branches [get_full_name $cell] $entry
}
foreach corner $timing_corners {
    set means [lmap {name entry} $branches {dict get $entry mean_$corner}]
    figure branch_mean_min $corner [tcl::mathfunc::min {*}$means]
    figure branch_mean_max $corner [tcl::mathfunc::max {*}$means]
}
figure clk_branches tree [dict size $branches]

foreach corner $timing_corners {
    set leads [lmap {name times} $memory_lead {dict get $times $corner}]
    figure memory_lead_min $corner [tcl::mathfunc::min {*}$leads]
    figure memory_lead_max $corner [tcl::mathfunc::max {*}$leads]
}

# The other outline's mean insertion at its registers, from its report
set other_file [expr {[info exists ::env(CLOCK_REPORT_OTHER)] ? $::env(CLOCK_REPORT_OTHER) : ""}]
if {$other_file ne ""} {
    if {[catch {open $other_file} file]} {
        fail "cannot read the other outline's figures $other_file"
    }
    set other [read $file]
    close $file
    foreach corner $timing_corners {
        if {![regexp "(?n)^$corner\\.register_insertion_mean=(\\S+)$" $other -> value]} {
            fail "no $corner register_insertion_mean in $other_file"
        }
        figure outline_mean_difference $corner [expr {[dict get $figures register_insertion_mean $corner] - $value}]
    }
}

# Key and value file
set out [open $reports/clock.txt w]
dict for {key corners} $figures {
    dict for {corner value} $corners {
        set digits [expr {$corner eq "tree" ? 0 : 1}]
        puts $out [format "%s.%s=%.*f" $corner $key $digits $value]
    }
}
close $out

# Table
set rows {
    "Insertion delay at registers, least"          register_insertion_min
    "Insertion delay at registers, greatest"       register_insertion_max
    "Insertion delay at registers, mean"           register_insertion_mean
    "Insertion delay at memories, least"           memory_insertion_min
    "Insertion delay at memories, greatest"        memory_insertion_max
    "Insertion delay at memories, mean"            memory_insertion_mean
    "Skew over all sinks"                          skew_sinks
    "Skew over registers"                          skew_registers
}
if {$excluding} {
    set rows [linsert $rows 6 "Insertion delay at existing registers, mean" existing_register_insertion_mean]
}
foreach {group title master pattern count} $memory_groups {
    lappend rows "$title, capture minus memory, least"    ${group}_capture_min
    lappend rows "$title, capture minus memory, greatest" ${group}_capture_max
}
lappend rows {*}{
    "Branch means at registers, least"             branch_mean_min
    "Branch means at registers, greatest"          branch_mean_max
    "Memory leads over capture means, least"       memory_lead_min
    "Memory leads over capture means, greatest"    memory_lead_max
}
if {$other_file ne ""} {
    lappend rows "Mean at registers less the other outline's" outline_mean_difference
}
lappend rows {*}{
    "Port registers, skew"                         port_skew
    "Port registers, from their own mean"          port_from_own_mean
    "Port registers, from the mean of registers"   port_from_mean
    "clk slew at register and memory pins"         clk_sink_slew
    "clk slew at clock gates"                      clk_gate_slew
    "clk slew at tree buffer inputs"               clk_tree_slew
    "ctl_clk insertion delay, least"               control_insertion_min
    "ctl_clk insertion delay, greatest"            control_insertion_max
    "ctl_clk insertion delay, mean"                control_insertion_mean
    "ctl_clk slew at register pins"                ctl_clk_sink_slew
    "ctl_clk slew at tree buffer inputs"           ctl_clk_tree_slew
}
set tree_rows {
    "Sinks"                                        sinks
    "Buffers"                                      buffers
    "Inverters"                                    inverters
    "Clock gates"                                  gates
    "Buffers and inverters to a sink, least"       depth_min
    "Buffers and inverters to a sink, greatest"    depth_max
}

set out [open $reports/clock.rpt w]
puts $out "Clock tree of $::env(FLOW_IN)"
puts $out "Rising-edge arrivals midway between early and late, with routed parasitics, in ps"
puts $out ""
puts $out [format "%-48s %9s %9s" "Figure (ps)" SS FF]
puts $out [format "%-48s %9s %9s" [string repeat - 48] [string repeat - 9] [string repeat - 9]]
foreach {label key} $rows {
    puts $out [format "%-48s %9.1f %9.1f" $label [dict get $figures $key slow] [dict get $figures $key fast]]
}
puts $out ""
puts $out [format "%-48s %9s %9s" "Tree" clk ctl_clk]
puts $out [format "%-48s %9s %9s" [string repeat - 48] [string repeat - 9] [string repeat - 9]]
foreach {label key} $tree_rows {
    puts $out [format "%-48s %9d %9d" $label \
        [expr {int([dict get $figures clk_$key tree])}] [expr {int([dict get $figures ctl_clk_$key tree])}]]
}
puts $out ""
puts $out [format "%-48s %9s" "Registers" Count]
puts $out [format "%-48s %9s" [string repeat - 48] [string repeat - 9]]
foreach {group title master pattern count} $memory_groups {
    puts $out [format "%-48s %9d" "$title, capture" [expr {int([dict get $figures ${group}_captures tree])}]]
}
puts $out [format "%-48s %9d" "Link ports" [expr {int([dict get $figures port_registers tree])}]]
if {$excluding} {
    puts $out [format "%-48s %9d" "Left out of existing registers" [llength $excluded]]
}
puts $out ""
puts $out [format "%-38s %-6s %s" "Largest slew" Corner Pin]
puts $out [format "%-38s %-6s %s" [string repeat - 38] ------ [string repeat - 40]]
foreach {label key} $rows {
    if {![dict exists $slew_pins $key]} continue
    foreach corner $timing_corners {
        puts $out [format "%-38s %-6s %s" $label [dict get {slow SS fast FF} $corner] [dict get $slew_pins $key $corner]]
    }
}

puts $out ""
puts $out [format "%-48s %9s" "Levels from the root to a register" Count]
puts $out [format "%-48s %9s" [string repeat - 48] [string repeat - 9]]
foreach {label key} {
    "Usual count of levels"                        clk_level_usual
    "Least, all registers"                         clk_level_min
    "Greatest, all registers"                      clk_level_max
    "Least, gated registers"                       clk_gated_level_min
    "Greatest, gated registers"                    clk_gated_level_max
    "Least, free registers"                        clk_free_level_min
    "Greatest, free registers"                     clk_free_level_max
    "Registers more than one level off the usual"  clk_registers_off_level
} {
    if {[dict exists $figures $key tree]} {
        puts $out [format "%-48s %9d" $label [expr {int([dict get $figures $key tree])}]]
    }
}

puts $out ""
puts $out [format "%-60s %9s %9s %9s %9s %9s" "Branch root" Registers "Root SS" "Mean SS" "Root FF" "Mean FF"]
puts $out [format "%-60s %9s %9s %9s %9s %9s" [string repeat - 60] {*}[lrepeat 5 [string repeat - 9]]]
foreach {name entry} [lsort -stride 2 -index 0 $branches] {
    puts $out [format "%-60s %9d %9.1f %9.1f %9.1f %9.1f" $name [dict get $entry registers] \
        [dict get $entry root_slow] [dict get $entry mean_slow] [dict get $entry root_fast] [dict get $entry mean_fast]]
}

puts $out ""
puts $out [format "%-60s %9s %9s" "Memory, lead over its capture registers' mean" "SS" "FF"]
puts $out [format "%-60s %9s %9s" [string repeat - 60] [string repeat - 9] [string repeat - 9]]
foreach {name times} [lsort -stride 2 -index 0 $memory_lead] {
    puts $out [format "%-60s %9.1f %9.1f" $name [dict get $times slow] [dict get $times fast]]
}

# Leaves of the left-out registers, with the mean at their existing
# registers
if {[llength $leaves]} {
    puts $out ""
    puts $out [format "%-28s %9s %9s %9s %9s" "Leaf, existing registers" Registers Added "SS (ps)" "FF (ps)"]
    puts $out [format "%-28s %9s %9s %9s %9s" [string repeat - 28] [string repeat - 9] [string repeat - 9] \
        [string repeat - 9] [string repeat - 9]]
    foreach leaf $leaves {
        puts $out [format "%-28s %9d %9d %9.1f %9.1f" $leaf [llength [dict get $leaf_registers $leaf]] \
            [dict get $leaf_added $leaf] [dict get $figures ${leaf}_insertion_mean slow] \
            [dict get $figures ${leaf}_insertion_mean fast]]
    }
}
close $out

file delete -force $reports/leaves.txt
if {[llength $leaves]} {
    set out [open $reports/leaves.txt w]
    puts $out [join $leaves \n]
    close $out
}
