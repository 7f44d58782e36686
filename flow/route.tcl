# ============================================================================
#  route.tcl  Global and detailed routing, fill and extraction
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

set reports $::env(FLOW_OUT)

# Global routing
global_route -congestion_report_file $reports/congestion.rpt

# Electrical and setup repair on the global routes, which can be longer
# than placement foretold. Hold is repaired on the extracted routes below,
# where the router has a step for it: the global routes still read the
# branches of the clock 5 to 32 ps apart from the extracted ones.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup
if {![llength [info commands repair_routed]]} {
    repair_hold
}
detailed_placement
global_route -end_incremental

# Detailed routing
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64

# The branches of clk evened on the extracted routes by threshold swaps,
# which change no wire
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source $flow_dir/clock_vt.tcl

# Timing on the extracted routes, where the router has a step for it. The
# routes cost up to 11 ps of hold slack against the global routes' estimate.
if {[llength [info commands repair_routed]]} {
    repair_routed

    # The port budgets were read on placement parasitics, and sign-off
    # finds the register at the clock's mean arrival on the routed wires,
    # which can move a port's hold check by several picoseconds (run
    # record 016). They are read again on the extracted routes, and the
    # repair runs once more against them.
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    repair_routed
}

# Fill
filler_placement $fill_cells
global_connect
check_placement

save_stage route
write_verilog $::env(FLOW_OUT)/route.v

# ============================================================================
#  Reports
# ============================================================================

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

report_stage $reports
check_antennas -report_file $reports/antenna.rpt
