# ============================================================================
#  tree_paths.tcl  Clock tree levels and longest paths of a layout
# ============================================================================

read_db $::env(FLOW_IN)
set block  [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set report [open $::env(FLOW_OUT)/tree_paths.rpt w]

proc fail {message} {
    error "tree paths: $message"
}

# Walk from the clock port. Buffers and inverters count as levels, clock
# gates pass the walk on without one.
proc walk {port} {
    global block micron
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port"
    }
    set pending [list [list [$bterm getNet] 0 {}]]
    set sinks {}
    set cells {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net depth path
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            lassign [$inst getLocation] x y
            set place [format "%.1f %.1f" [expr {$x / $micron}] [expr {$y / $micron}]]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                set fanout [expr {[llength [$output getITerms]] - 1}]
                set level  [expr {$depth + 1}]
                lappend cells [list $level $fanout]
                lappend pending [list $output $level [concat $path [list [list [$inst getName] $master $place $fanout]]]]
            } elseif {[regexp {^ICG} $master]} {
                set output [[$inst findITerm GCLK] getNet]
                set fanout [expr {[llength [$output getITerms]] - 1}]
                lappend pending [list $output $depth [concat $path [list [list [$inst getName] $master $place $fanout]]]]
            } else {
                lappend sinks [list [$inst getName] $depth $path]
            }
        }
    }
    if {![llength $sinks]} {
        fail "$port reaches no sink"
    }
    return [list $sinks $cells]
}

lassign [walk clk] sinks cells

# Sinks by depth
puts $report "Clock tree of clk in $::env(FLOW_IN)"
puts $report ""
puts $report [format "%-6s %8s" Depth Sinks]
set histogram [dict create]
foreach sink $sinks {
    dict incr histogram [lindex $sink 1]
}
foreach depth [lsort -integer [dict keys $histogram]] {
    puts $report [format "%-6d %8d" $depth [dict get $histogram $depth]]
}

# Cells and mean fanout by level
puts $report ""
puts $report [format "%-6s %8s %12s" Level Cells "Mean fanout"]
set levels [dict create]
foreach cell $cells {
    dict lappend levels [lindex $cell 0] [lindex $cell 1]
}
foreach level [lsort -integer [dict keys $levels]] {
    set fanouts [dict get $levels $level]
    puts $report [format "%-6d %8d %12.1f" $level [llength $fanouts] \
        [expr {[tcl::mathop::+ {*}$fanouts] / double([llength $fanouts])}]]
}

# The deepest path, and the shallowest, whose branch has the least padding
set ranked [lsort -integer -index 1 $sinks]
foreach {title sink} [list Deepest [lindex $ranked end] Shallowest [lindex $ranked 0]] {
    puts $report ""
    puts $report "$title path, to [lindex $sink 0] ([lindex $sink 1] levels)"
    puts $report [format "%-34s %-22s %16s %7s" Cell Master "Place (um)" Fanout]
    foreach step [lindex $sink 2] {
        lassign $step name master place fanout
        puts $report [format "%-34s %-22s %16s %7d" $name $master $place $fanout]
    }
}
close $report
