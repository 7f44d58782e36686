# ============================================================================
#  hold_report.tcl  Hold cells of the routed layout by endpoint class
# ============================================================================

set flow_dir [file dirname [info script]]
set timing_corners {slow fast}
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
source $platform/setRC.tcl

set reports $::env(FLOW_OUT)

# Any figure that can't be read stops the report, so that no blank or zero
# stands in the table for it.
proc fail {message} {
    error "hold report: $message"
}

proc check_corners {} {
    set scenes [lmap scene [get_scenes] {get_property $scene name}]
    foreach corner $::timing_corners {
        if {$corner ni $scenes} {
            fail "corner $corner is not loaded"
        }
    }
}

check_corners

with_output_to_variable units {report_units}
if {![regexp {time\s+1ps} $units]} {
    fail "the time unit is not 1 ps"
}

# Parasitics of the routed wires, through a SPEF so that the timer of either
# tool reads them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/hold_report.spef
read_spef $reports/hold_report.spef
file delete $reports/hold_report.spef

# ============================================================================
#  Endpoint classes
# ============================================================================

set class_order {
    "Scan input in shift"
    "Port input"
    "Memory input"
    "Register to register"
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set data_pins {}
set scan_inputs 0
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
    if {[get_property $pin lib_pin_name] eq "SI"} {
        incr scan_inputs
    }
}
set queries [list \
    registers     [dict size $registers] \
    "scan inputs" $scan_inputs \
    memories      [llength [get_cells -quiet -filter "is_memory == 1" *]] \
    "input ports" [llength [all_inputs]]]
foreach {query count} $queries {
    if {!$count} {
        fail "no $query found"
    }
}

# Class of a timing endpoint, or logic for a pin that leads on through
# combinational cells
proc pin_class {pin} {
    if {[get_property $pin is_port]} {
        return "Other (output port)"
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
        return "Memory input"
    }
    if {[get_property $cell is_clock_gate]} {
        return "Other (clock gate enable)"
    }
    if {![dict exists $::registers [get_full_name $cell]]} {
        return logic
    }
    if {[get_property $pin is_register_clock]} {
        return "Other (register clock)"
    }
    if {[get_property $pin lib_pin_name] eq "SI"} {
        return "Scan input in shift"
    }
    if {[dict exists $::data_pins [get_full_name $pin]]} {
        return "Register to register"
    }
    return "Other (register [get_property $pin lib_pin_name] pin)"
}

# Classes in the order of the tables, others after them by name
proc ordered {classes} {
    set known [lmap class $::class_order {
        if {$class ni $classes} continue
        set class
    }]
    concat $known [lsort [lmap class $classes {
        if {$class in $::class_order} continue
        set class
    }]]
}

# ============================================================================
#  Hold cells and their chains
# ============================================================================

# Cells that hold repair inserted, and delay cells of the HB*xp67 masters
# wherever they stand, since repair may yet be allowed to use them
if {![llength [get_lib_cells -quiet */HB*xp67_*]]} {
    fail "the libraries hold no HB*xp67 cell"
}
set delay_cells [get_cells -quiet -filter "ref_name =~ HB*xp67_*" *]
set hold_cells {}
foreach cell [concat [get_cells -quiet hold*] $delay_cells] {
    dict set hold_cells [get_full_name $cell] [get_property $cell ref_name]
}
if {![dict size $hold_cells]} {
    fail "no hold cells (hold* or HB*xp67) in $::env(FLOW_IN)"
}

# Input and output pin of a hold cell, which must be a buffer
proc buffer_pins {name} {
    set cell   [get_cells $name]
    set input  [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {![get_property $cell is_buffer] || [llength $input] != 1 || [llength $output] != 1} {
        fail "hold cell $name ([get_property $cell ref_name]) is not a buffer"
    }
    list $input $output
}

# A chain is a hold cell whose input is driven by another cell or a port,
# with the hold cells that it feeds.
set heads {}
dict for {name master} $hold_cells {
    lassign [buffer_pins $name] input output
    set net [get_nets -of_objects $input]
    set fed 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[dict exists $hold_cells [get_full_name [get_cells -of_objects $driver]]]} {
            set fed 1
        }
    }
    if {!$fed} {
        lappend heads $name
    }
}

# Every hold cell and the net that feeds each chain must carry extracted
# parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name ne "" && ![string match "Found *" $name]} {
        dict set unannotated $name 1
    }
}
set drivers {}
dict for {name master} $hold_cells {
    lassign [buffer_pins $name] input output
    lappend drivers [get_full_name $output]
}
foreach head $heads {
    lassign [buffer_pins $head] input output
    set net [get_nets -of_objects $input]
    foreach driver [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                           [get_ports -quiet -of_objects $net]] {
        lappend drivers [get_full_name $driver]
    }
}
foreach driver $drivers {
    if {[dict exists $unannotated $driver]} {
        fail "the net driven by $driver has no extracted parasitics"
    }
}

# Class of each chain, from the endpoints that its loads reach
set master_area {}
set chain_figures {}
foreach head $heads {
    lassign [buffer_pins $head] input output
    set from_port [llength [get_ports -quiet -filter "direction == input" -of_objects [get_nets -of_objects $input]]]

    # Cells of the chain and their other loads
    set members {}
    set loads {}
    set classes {}
    set pending [list $head]
    while {[llength $pending]} {
        set pending [lassign $pending name]
        lappend members $name
        lassign [buffer_pins $name] input output
        set net [get_nets -of_objects $output]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $hold_cells $load]} {
                lappend pending $load
            } else {
                lappend loads $pin
            }
        }
        if {[llength [get_ports -quiet -of_objects $net]]} {
            dict set classes "Other (output port)" 1
        }
    }

    # Logic is followed forward to the endpoints that it reaches.
    set logic {}
    foreach pin $loads {
        set class [pin_class $pin]
        if {$class eq "logic"} {
            lappend logic $pin
        } else {
            dict set classes $class 1
        }
    }
    if {[llength $logic]} {
        foreach pin [get_fanout -from $logic -endpoints_only] {
            set class [pin_class $pin]
            if {$class eq "logic"} {
                set class "Other (unloaded logic)"
            }
            dict set classes $class 1
        }
    }

    # A chain from an input port is a port input, but for its scan inputs.
    if {$from_port} {
        set classes [dict map {class flag} $classes {
            if {$class ne "Scan input in shift"} {
                set class "Port input"
            }
            set flag
        }]
    }

    set found [ordered [dict keys $classes]]
    if {![llength $found]} {
        set label "Other (no endpoint)"
    } elseif {[llength $found] == 1} {
        set label [lindex $found 0]
    } else {
        set names [lmap class $found {
            regsub {^Other \((.*)\)$} $class {\1} class
            string tolower $class
        }]
        set label "Mixed ([join $names { + }])"
    }

    # Chains, cells, area and masters of the class
    if {![dict exists $chain_figures $label]} {
        dict set chain_figures $label {chains 0 cells 0 area 0.0 masters {}}
    }
    dict with chain_figures $label {
        incr chains
        foreach name $members {
            set master [dict get $hold_cells $name]
            if {![dict exists $master_area $master]} {
                set lef [[ord::get_db] findMaster $master]
                dict set master_area $master \
                    [expr {[ord::dbu_to_microns [$lef getWidth]] * [ord::dbu_to_microns [$lef getHeight]]}]
            }
            incr cells
            set area [expr {$area + [dict get $master_area $master]}]
            dict incr masters $master
        }
    }
}

set counted 0
dict for {label figures} $chain_figures {
    incr counted [dict get $figures cells]
}
if {$counted != [dict size $hold_cells]} {
    fail "[dict size $hold_cells] hold cells found, $counted of them in chains"
}

# ============================================================================
#  Hold slack by endpoint class
# ============================================================================

# Figures of the endpoints of each class at one corner: their count, the
# counts below 0 and below the margin, and the worst slack. An endpoint
# counts once, in the class of its worst hold path, and as a port input
# when that path starts at an input port, unless it is a scan input.
proc hold_endpoints {corner} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes $corner \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            fail "hold slack at the $corner corner is not a number: '$slack'"
        }
        set end [get_property $path endpoint]
        set name [get_full_name $end]
        if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
            dict set ends $name [list $slack $end [get_property $path startpoint]]
        }
    }
    if {![dict size $ends]} {
        fail "no hold endpoint is timed at the $corner corner"
    }

    set figures {}
    dict for {name item} $ends {
        lassign $item slack end start
        set class [pin_class $end]
        if {$class eq "logic"} {
            set class "Other ([get_property $end lib_pin_name] pin)"
        }
        if {$class ne "Scan input in shift" && [get_property $start is_port]} {
            set class "Port input"
        }
        foreach key [list $class All] {
            if {![dict exists $figures $key]} {
                dict set figures $key [list endpoints 0 negative 0 marginal 0 worst $slack]
            }
            dict with figures $key {
                incr endpoints
                incr negative [expr {$slack < 0}]
                incr marginal [expr {$slack < $::hold_margin}]
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $figures
}

# Functional constraints, and hold as routed for reference
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
    fail "$::env(FLOW_SDC) defines no clock"
}
foreach corner $timing_corners {
    set routed($corner) [dict get [hold_endpoints $corner] All worst]
}

# ============================================================================
#  Hold cells removed in memory
# ============================================================================

# Each cell's loads move onto its input net, and the cell and its output net
# are deleted. The input net keeps its extracted wire, and the timer
# estimates a wire from it to each pin that joins it. The database is not
# written.
dict for {name master} $hold_cells {
    lassign [buffer_pins $name] input output
    set source [get_nets -of_objects $input]
    set net    [get_nets -of_objects $output]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        disconnect_pin $net $pin
        connect_pin $source $pin
    }
    foreach port [get_ports -quiet -of_objects $net] {
        disconnect_pin $net $port
        connect_pin $source $port
    }
    delete_instance [get_cells $name]
    delete_net $net
}
if {[llength [get_cells -quiet hold*]] || [llength [get_cells -quiet -filter "ref_name =~ HB*xp67_*" *]]} {
    fail "hold cells remain after the removal"
}

# Functional mode
foreach corner $timing_corners {
    set removed(func,$corner) [hold_endpoints $corner]
}

# Shift mode. The first mode that is set replaces the default one and drops
# the functional constraints, so the shift constraints are timed alone.
set_mode shift
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
    fail "$::env(FLOW_SHIFT_SDC) defines no clock"
}
check_corners
foreach corner $timing_corners {
    set removed(shift,$corner) [hold_endpoints $corner]
}

# ============================================================================
#  Report
# ============================================================================

set corner_names {slow SS fast FF}
set margin [format %g $hold_margin]

# The class column fits the longest mixed class.
set labels [ordered [dict keys $chain_figures]]
set width 36
foreach label $labels {
    set width [expr {max($width, [string length $label])}]
}
set rule [string repeat - $width]

set out [open $reports/hold.rpt w]
puts $out "Hold cells of $::env(FLOW_IN)"
puts $out ""
puts $out "A chain is a hold cell driven by another cell or a port, with the hold cells that it"
puts $out "feeds. It is classed by the timing endpoints that its loads reach, directly or through"
puts $out "logic. A chain from an input port is a port input, but for the scan inputs it reaches."
puts $out "A chain whose endpoints fall in several classes is counted as mixed. Hold cells are"
puts $out "the cells named hold* and the cells of the HB*xp67 masters."

# Chains
puts $out ""
puts $out "1. Hold cells by endpoint class"
puts $out ""
puts $out [format "%-*s %7s %7s %11s" $width Class Chains Cells "Area (um2)"]
puts $out [format "%-*s %7s %7s %11s" $width $rule ------- ------- -----------]
set total_chains 0
set total_area 0.0
foreach label $labels {
    set figures [dict get $chain_figures $label]
    puts $out [format "%-*s %7d %7d %11.2f" $width $label \
        [dict get $figures chains] [dict get $figures cells] [dict get $figures area]]
    incr total_chains [dict get $figures chains]
    set total_area [expr {$total_area + [dict get $figures area]}]
}
puts $out [format "%-*s %7d %7d %11.2f" $width Total $total_chains $counted $total_area]
puts $out ""
puts $out "Cells of the HB*xp67 masters among them: [llength $delay_cells]"

# Masters
puts $out ""
puts $out "2. Hold cells by master"
puts $out ""
puts $out [format "%-*s %-24s %7s" $width Class Master Cells]
puts $out [format "%-*s %-24s %7s" $width $rule [string repeat - 24] -------]
foreach label $labels {
    set first $label
    set masters [dict get $chain_figures $label masters]
    foreach master [lsort [dict keys $masters]] {
        puts $out [format "%-*s %-24s %7d" $width $first $master [dict get $masters $master]]
        set first ""
    }
}

# Endpoints without the cells
set classes {}
foreach key [array names removed] {
    lappend classes {*}[dict keys $removed($key)]
}
set classes [ordered [lsort -unique [lsearch -all -inline -not -exact $classes All]]]
lappend classes All

puts $out ""
puts $out "3. Hold endpoints with every hold cell removed, in ps"
puts $out ""
puts $out "Every hold cell is removed in memory and hold is timed with the routed parasitics."
puts $out "The loads of each removed cell join its input net, which keeps its extracted wire,"
puts $out "and the timer estimates a wire from that net to each joined pin. The wires of the"
puts $out "removed cells' output nets are dropped, so the figures are estimates. An endpoint"
puts $out "counts once, in the class of its worst hold path, and as a port input when that path"
puts $out "starts at an input port, unless it is a scan input. The timer checks the scan inputs"
puts $out "in both modes. The margin is the flow's $margin ps."
puts $out ""
puts $out [format "%-5s %-6s %-36s %9s %7s %8s %7s" Mode Corner Class Endpoints "Below 0" "Below $margin" Worst]
puts $out [format "%-5s %-6s %-36s %9s %7s %8s %7s" ----- ------ [string repeat - 36] \
    --------- ------- -------- -------]
foreach mode {func shift} {
    foreach corner $timing_corners {
        set figures $removed($mode,$corner)
        foreach class $classes {
            set row {endpoints 0 negative 0 marginal 0 worst -}
            if {[dict exists $figures $class]} {
                set row [dict get $figures $class]
                dict set row worst [format %+.1f [dict get $row worst]]
            }
            puts $out [format "%-5s %-6s %-36s %9d %7d %8d %7s" $mode [dict get $corner_names $corner] $class \
                [dict get $row endpoints] [dict get $row negative] [dict get $row marginal] [dict get $row worst]]
        }
    }
}
puts $out ""
puts $out "As routed, with the hold cells, the worst hold slack in mode func is\
    [format %+.1f $routed(slow)] ps at SS and [format %+.1f $routed(fast)] ps at FF."
close $out
