# ============================================================================
#  model_arcs.tcl  Timing model arcs against the routed block
# ============================================================================

set flow_dir [file dirname [info script]]
set views    $::env(FLOW_VIEWS)
set corner   $::env(FLOW_CORNER)
set output   $::env(FLOW_OUTPUT)
set port_in  {ord_data[5]}
set port_out {rpt_data[7]}

set results {}

# Latest arrival at the output, from the clock port's edge at zero
proc output_arrival {port} {
    set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay max -sort_by_slack] 0]
    set points [get_property $path_end points]
    return [format %.2f [get_property [lindex $points end] arrival]]
}

# Setup time at the input: the period less the slack of data launched at
# the clock port's edge, with no uncertainty
proc input_setup {port period} {
    set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay max -sort_by_slack] 0]
    return [format %.2f [expr {$period - [get_property $path_end slack]}]]
}

# ============================================================================
#  Routed block
# ============================================================================

# The functional constraints that the models were written from, with the
# two ports timed from the clock port's edge
if {$::env(FLOW_PART) eq "block"} {
    set timing_corners [list $corner]
    source $flow_dir/settings.tcl
    source $flow_dir/libraries.tcl
    read_db $::env(FLOW_IN)
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $views/cob_slice.spef

    set clock  [get_clocks clk]
    set period [get_property $clock period]
    set_clock_uncertainty 0 $clock
    set_input_delay 0 -clock $clock [get_ports $port_in]
    set_output_delay 0 -clock $clock [get_ports $port_out]

    lappend results "clock_to_output derated [output_arrival $port_out]"
    lappend results "setup derated [input_setup $port_in $period]"

    unset_timing_derate
    lappend results "clock_to_output nominal [output_arrival $port_out]"
    lappend results "setup nominal [input_setup $port_in $period]"
}

# ============================================================================
#  Timing model
# ============================================================================

# The model in a top of its own, with the abstract for the link, and the
# output with the constraints' load. The clock is propagated, because with
# an ideal clock the timer takes the model's tree arcs off each edge.
if {$::env(FLOW_PART) eq "model"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $views/cob_slice.lef
    read_liberty $views/cob_slice_$corner.lib

    set top_file [file rootname $output].top.v
    set file [open $top_file w]
    puts $file "module arcs_top (clk, ord_data, rpt_data);"
    puts $file "  input clk;"
    puts $file "  input \[255:0\] ord_data;"
    puts $file "  output \[127:0\] rpt_data;"
    puts $file "  cob_slice u_slice (.clk(clk), .ord_data(ord_data), .rpt_data(rpt_data));"
    puts $file "endmodule"
    close $file
    read_verilog $top_file
    link_design arcs_top

    set period [expr {$::env(FLOW_PERIOD) + 0.0}]
    create_clock -name clk -period $period [get_ports clk]
    set clock [get_clocks clk]
    set_propagated_clock $clock
    set_input_delay 0 -clock $clock [get_ports $port_in]
    set_output_delay 0 -clock $clock [get_ports $port_out]
    set_load $::env(FLOW_LOAD) [get_ports $port_out]

    lappend results "clock_to_output model [output_arrival $port_out]"
    lappend results "setup model [input_setup $port_in $period]"
}

set file [open $output w]
foreach line $results {
    puts $file "$corner $line"
}
close $file
