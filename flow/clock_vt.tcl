# ============================================================================
#  clock_vt.tcl  Branches of clk evened on the extracted routes by threshold
# ============================================================================

# The tree stage evens the branches on global routes, which read some taps
# up to 14 ps off the extracted routes even with M7 priced at the
# structure's width (run record 020). Here each branch that is still late
# against the earliest is sped up by moving its buffers from LVT to SLVT,
# one level of the branch at a time from its root down, until its mean
# arrival at its registers is within the tolerance of the earliest branch's.
# An LVT and an SLVT buffer of one size have one footprint and one set of
# pins, so no wire changes. The builder's buffers, the evening chains and
# the branch buffers are swapped; the trunk, the H-tree and the gates are
# not.
#
# Sourced by route.tcl with the extracted parasitics read.

set vt_block [ord::get_db_block]

# Rising arrival of clk at a pin at the slow corner, midway between early
# and late
proc vt_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "clock_vt: no clk arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Buffers below a branch root by level, and the register clock pins
proc vt_branch {root} {
    set output [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]
    set levels [dict create 0 [list $root]]
    set sinks {}
    set pending [list [list [[$root findITerm $output] getNet] 1]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                dict lappend levels $level $inst
                lappend pending [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    list $levels $sinks
}

proc vt_mean {sinks} {
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [vt_arrival $sink]}]
    }
    expr {$total / [llength $sinks]}
}

# Branch roots: the free and gated branch buffers at the taps, and the
# gates that stand at a tap themselves
set vt_roots {}
foreach inst [$vt_block getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_(free|gated)_} $name] || [[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend vt_roots $inst
    }
}

set vt_branches [dict create]
dict set vt_branches _target 1e9
foreach root $vt_roots {
    lassign [vt_branch $root] levels sinks
    if {![llength $sinks]} continue
    set mean [vt_mean $sinks]
    dict set vt_branches [$root getName] [dict create levels $levels sinks $sinks mean $mean]
    dict set vt_branches _target [expr {min([dict get $vt_branches _target], $mean)}]
}
set vt_target [dict get $vt_branches _target]
dict unset vt_branches _target

set vt_swapped 0
set vt_log [open $::env(FLOW_OUT)/clock_vt.txt w]
puts $vt_log [format "%-48s %9s %9s %7s" "Branch root" "Before SS" "After SS" "Swapped"]
dict for {name branch} $vt_branches {
    set mean [dict get $branch mean]
    set before $mean
    set count 0
    set levels [dict get $branch levels]
    foreach level [lsort -integer [dict keys $levels]] {
        if {$mean <= $vt_target + $clock_vt_tolerance} break
        foreach inst [dict get $levels $level] {
            set master [[$inst getMaster] getName]
            if {![regexp {^BUF.*_L$} $master]} continue
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            replace_cell [$inst getName] [regsub {_L$} $master _SL]
            $inst setDoNotTouch $kept
            incr count
        }
        set mean [vt_mean [dict get $branch sinks]]
    }
    incr vt_swapped $count
    puts $vt_log [format "%-48s %9.1f %9.1f %7d" $name $before $mean $count]
}
close $vt_log
puts "clock_vt: [dict size $vt_branches] branches against [format %.1f $vt_target] ps at SS, $vt_swapped buffers to SLVT"

# ============================================================================
#  Memory leads
# ============================================================================

# Speeding up late branches takes lead from the memories that they
# capture. A memory that now leads its capture registers by less than the
# planned lead is sped up in turn: its lead buffer and then the chain ahead
# of it move to SLVT one cell at a time, from the memory back to the tap.
proc vt_capture_mean {memory} {
    set outputs [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == output"]
    set sinks {}
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $clock]} {
            lappend sinks [get_full_name $clock]
        }
    }
    if {![llength $sinks]} {
        error "clock_vt: no register captures [$memory getName]"
    }
    vt_mean $sinks
}

set vt_lead_swapped 0
set vt_log [open $::env(FLOW_OUT)/clock_vt.txt a]
puts $vt_log ""
puts $vt_log [format "%-56s %9s %9s %7s" "Memory" "Lead SS" "After SS" "Swapped"]
foreach inst [$vt_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin "[$inst getName]/clk"
    set capture [vt_capture_mean $inst]
    set lead [expr {$capture - [vt_arrival $clock_pin]}]
    set before $lead
    set count 0
    set net [[$inst findITerm clk] getNet]
    while {$lead < $macro_clock_lead} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^clk_lead} [$driver getName]]} break
        set master [[$driver getMaster] getName]
        if {[regexp {^BUF.*_L$} $master]} {
            set kept [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            replace_cell [$driver getName] [regsub {_L$} $master _SL]
            $driver setDoNotTouch $kept
            incr count
            set lead [expr {$capture - [vt_arrival $clock_pin]}]
        }
        set net [[$driver findITerm A] getNet]
    }
    incr vt_lead_swapped $count
    puts $vt_log [format "%-56s %9.1f %9.1f %7d" [$inst getName] $before $lead $count]
}
close $vt_log
puts "clock_vt: $vt_lead_swapped lead buffers to SLVT"
