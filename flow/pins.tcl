# ============================================================================
#  pins.tcl  Port placement by edge
# ============================================================================

# Ports in the order of one link: valid, then ready or credit, then data
# bits ascending.
proc link_ports {valid handshake data} {
    set names [list $valid $handshake]
    set width [llength [get_ports $data\[*\]]]
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$data\[$bit\]"
    }
    return $names
}

# Tracks of a layer's preferred direction
proc track_position {layer position} {
    set tech   [ord::get_db_tech]
    set micron [$tech getDbUnitsPerMicron]
    set grid   [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count pitch
    } else {
        lassign [$grid getGridPatternX 0] origin count pitch
    }
    set origin [expr {double($origin) / $micron}]
    set pitch  [expr {double($pitch) / $micron}]
    return [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
}

# Evenly spread ports along one edge, first name first from the given end
proc spread_ports {names layer edge from to} {
    set count [llength $names]
    set step  [expr {($to - $from) / ($count - 1.0)}]
    foreach name $names {
        set along [track_position $layer $from]
        switch $edge {
            west  { place_pin -pin_name $name -layer $layer -location [list 0 $along] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer $layer -location [list $::die_width $along] -force_to_die_boundary }
        }
        set from [expr {$from + $step}]
    }
}

# ============================================================================
#  West edge
# ============================================================================

# The sequencer's order, north to south: order link, report link,
# top-of-book link. This is the pin order that is recorded at freeze.
set west_ports [concat \
    [link_ports ord_valid ord_ready  ord_data] \
    [link_ports rpt_valid rpt_ready  rpt_data] \
    [link_ports tob_valid tob_credit tob_data]]
set pin_inset 2.0
spread_ports $west_ports M4 west [expr {$die_height - $pin_inset}] $pin_inset

# ============================================================================
#  East edge
# ============================================================================

# Scan ports, each chain's input beside its output, north to south
set scan_ports {scan_en scan_mode}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_ports $scan_ports M4 east [expr {$die_height - 40.0}] 40.0

# ============================================================================
#  South edge
# ============================================================================

# Clocks, resets and the control port keep the places that the tool gave
# them in release 1.1, all west of the east strip, since the chip's floorplan
# takes both revisions with the same pins.
set south_file [open $flow_dir/cob_slice.south_pins]
set south_placed 0
foreach line [split [read $south_file] \n] {
    if {![regexp {^\d+\s+(\S+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> name layer x y]} continue
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr south_placed
}
close $south_file
set south_ports [get_ports {clk rst_n ctl_*}]
if {$south_placed != [llength $south_ports]} {
    error "pins: $south_placed south pins recorded for [llength $south_ports] ports"
}
