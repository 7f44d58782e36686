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

# Port buffers. The tool leaves out inputs that case analysis holds or no
# input delay times (scan controls, resets), so these get theirs here.
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || $net eq "NULL"} continue
    if {[$bterm getName] in {clk ctl_clk}} continue
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set unbuffered 1 }
    }
    if {$unbuffered} {
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
            -buffer_name input_[$bterm getName] -net_name [$bterm getName]_buffered
    }
}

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
