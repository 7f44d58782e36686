# ============================================================================
#  scan_stitch.tcl  Scan chains stitched by location and clock net
# ============================================================================

set block [ord::get_db_block]

# Clock nets of one clock port, through clock gates, buffers and inverters
proc clock_nets {port} {
    set nets [list [[$::block findBTerm $port] getNet]]
    set seen {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} continue
            if {![regexp {^(ICG|BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            dict set seen [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Scan flops of one clock domain as {name x y clock-net}
proc domain_flops {port} {
    set flops {}
    foreach net [clock_nets $port] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lassign [$inst getLocation] x y
                lappend flops [list [$inst getName] $x $y [$net getName]]
            }
        }
    }
    return $flops
}

# A synchronizer's first stage may feed nothing but its second stage, in
# shift as in function, so it stands in its chain just before that stage
# and never ends a chain.
proc order_with_synchronizers {names} {
    set ordered {}
    foreach name $names {
        if {[string match *first_stage* $name]} continue
        if {[string match *second_stage* $name]} {
            set first [string map {second_stage first_stage} $name]
            if {[$::block findInst $first] ne "NULL"} {
                lappend ordered $first
            }
        }
        lappend ordered $name
    }
    return $ordered
}

# One chain through a band of flops: east to west in the band's upper
# half, back east in its lower half, so that it starts and ends near its
# ports on the east edge.
proc serpentine {flops} {
    set flops [lsort -real -decreasing -index 2 $flops]
    set half  [expr {[llength $flops] / 2}]
    set upper [lsort -real -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set lower [lsort -real -increasing -index 1 [lrange $flops $half end]]
    return [concat $upper $lower]
}

# Neighbours on one chain are kept on one clock net, which is a clock gate's
# branch before the tree and a leaf buffer behind it, so that their scan
# paths need no hold buffers. The nets are taken in the serpentine order of
# their flops' mean places.
proc band_order {flops} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [lindex $flop 3] $flop
    }
    set centres {}
    dict for {net members} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / double([llength $members])}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / double([llength $members])}]
        lappend centres [list $net $x $y]
    }
    set names {}
    foreach centre [serpentine $centres] {
        foreach flop [serpentine [dict get $groups [lindex $centre 0]]] {
            lappend names [lindex $flop 0]
        }
    }
    return [order_with_synchronizers $names]
}

# Wires one chain from its scan input through the flops to its scan output
proc stitch {chain names} {
    set port_in [$::block findBTerm "scan_in\[$chain\]"]
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_in\[$chain\]"]
        $port_in connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    foreach name $names {
        set inst [$::block findInst $name]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # The scan output's buffer, which held it low, takes the chain
    set out_net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set input [[$iterm getInst] findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $net
        set others [$old_net getITerms]
        if {[llength $others] == 1} {
            set tie [[lindex $others 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
            }
        }
    }
    return [llength $names]
}

# Takes earlier chains apart, with the buffers that served them alone
proc unstitch {} {
    set freed {}
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            lappend freed [$si getNet]
            $si disconnect
        }
    }
    while {[llength $freed]} {
        set net [lindex $freed 0]
        set freed [lrange $freed 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
            if {[string match input* [$driver getName]]} continue
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            lappend freed $input
        }
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
}

# ============================================================================
#  Chains
# ============================================================================

unstitch

# Chains 0 to 14 take the core flops in bands from north to south, as their
# ports stand on the east edge; chain 15 takes the control domain.
set core_flops [domain_flops clk]
set control_flops [domain_flops ctl_clk]
set core_chains 15

set core_flops [lsort -real -decreasing -index 2 $core_flops]
set per_chain  [expr {double([llength $core_flops]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {round($chain * $per_chain)}]
    set last  [expr {round(($chain + 1) * $per_chain) - 1}]
    set length [stitch $chain [band_order [lrange $core_flops $first $last]]]
    puts "scan_stitch: chain $chain, $length flops"
}
set length [stitch $core_chains [band_order $control_flops]]
puts "scan_stitch: chain $core_chains, $length flops"

set stitched [expr {[llength $core_flops] + [llength $control_flops]}]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$stitched != $scan_flops} {
    error "scan_stitch: $stitched of $scan_flops scan flops are on a chain"
}
