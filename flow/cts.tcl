# ============================================================================
#  cts.tcl  Clock trees, constraints behind them, timing repair
# ============================================================================

set flow_dir [file dirname [info script]]
set timing_corners {slow fast}
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

# The platform prices clock wires at 51 ohm/um; the tree routes on M5 and
# above, at 19.
set_wire_rc -clock -layer M5

# Clock trees. The memories' lead is built into the tree as skew, with the
# trunk's upper half on the wide rule.
set_clock_latency -$macro_clock_lead [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells -apply_ndr half {*}$clock_tree_options

# The chains are stitched again, neighbours now on one leaf of the tree
source $flow_dir/scan_stitch.tcl

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Timing repair
estimate_parasitics -placement
repair_timing -setup
repair_hold
detailed_placement
check_placement

# ============================================================================
#  Reports
# ============================================================================

set reports $::env(FLOW_OUT)
estimate_parasitics -placement

report_stage $reports

save_stage cts
