# ============================================================================
#  route_checks.tcl  Legality, supply and routing reports of the layout
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

read_db $::env(FLOW_IN)

set reports $::env(FLOW_OUT)
set block   [ord::get_db_block]

# Placement and macros
set placement_ok [expr {[catch {check_placement -verbose} message] == 0}]
set macros_unplaced 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        incr macros_unplaced
    }
}

# Supplies
set supply_pins_open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr supply_pins_open
        }
    }
}
set grid_ok 1
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        set grid_ok 0
    }
}

# Signal nets without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# Design rules of the final routes, which the repair on the extracted
# wires changed after the router's own report was written
file delete -force $reports/final_drc.rpt
drt::check_drc -output_file $reports/final_drc.rpt

set out [open $reports/checks.rpt w]
puts $out "placement_legal $placement_ok"
puts $out "macros_unplaced $macros_unplaced"
puts $out "supply_pins_open $supply_pins_open"
puts $out "power_grid_connected $grid_ok"
puts $out "signal_nets_unrouted $unrouted"
close $out
