# ============================================================================
#  place.tcl  Global placement, scan chains, repairs, legal placement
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

# Spare islands, then the chains through every scan flop, spares included
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

# Port buffers. The resets, which no input delay times, may be left out or
# keep only a repair buffer that later repair takes away, so each gets its
# own, held from repair. The scan controls switch in no mode and need none.
buffer_ports
foreach port {rst_n ctl_rst_n} {
    set net   [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    if {[llength $loads] == 1 && [string match input* [lindex $loads 0]]} {
        set buffer [get_cells [lindex $loads 0]]
    } else {
        set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
            -buffer_name input_$port -net_name ${port}_buffered]
    }
    set_dont_touch $buffer
}

# Electrical repair, scan enable tree included
estimate_parasitics -placement
repair_design {*}$repair_design_options

# Setup repair with ideal clocks, so that the tree starts from the paths
# that the RTL leaves and placement can be judged by them
repair_timing -setup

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
report_register_paths $reports/failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage place
