# ============================================================================
#  place.tcl  Global placement, scan chains, repair and legal placement
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Global placement
global_placement -timing_driven -density $place_density

source $flow_dir/scan_stitch.tcl

# Port buffers. Those of the scan controls, which case analysis holds, go
# with the repair below.
buffer_ports

# Electrical repair, scan enable tree included
estimate_parasitics -placement
repair_design -case_ports

# Legal placement
detailed_placement
check_placement

# ============================================================================
#  Reports
# ============================================================================

set reports $::env(FLOW_OUT)
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $reports/setup.rpt
report_tns -digits 1             >> $reports/setup.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/paths.rpt
report_failing_paths -format tsv -file $reports/failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage place
