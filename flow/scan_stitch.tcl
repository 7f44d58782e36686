# ============================================================================
#  scan_stitch.tcl  Scan chains stitched by location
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

# Scan flops of one clock domain as {name x y}
proc domain_flops {port} {
    set flops {}
    foreach net [clock_nets $port] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lassign [$inst getLocation] x y
                lappend flops [list [$inst getName] $x $y]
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
proc band_order {flops} {
    set flops [lsort -real -decreasing -index 2 $flops]
    set half  [expr {[llength $flops] / 2}]
    set upper [lsort -real -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set lower [lsort -real -increasing -index 1 [lrange $flops $half end]]
    return [order_with_synchronizers [lmap flop [concat $upper $lower] {lindex $flop 0}]]
}

# Wires one chain from its scan input through the flops to its scan output
proc stitch {chain names} {
    set port_in [$::block findBTerm "scan_in\[$chain\]"]
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_in\[$chain\]"]
        $port_in connect $net
    }
    foreach name $names {
        set inst [$::block findInst $name]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # The scan output's buffer, which held it low, now takes the chain
    set out_net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set buffer [$iterm getInst]
        set input  [$buffer findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
        if {[llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    return [llength $names]
}

# ============================================================================
#  Chains
# ============================================================================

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
