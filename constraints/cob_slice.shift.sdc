# ============================================================================
#  cob_slice.shift.sdc  Scan shift mode constraints
# ============================================================================

# Clocks
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]

# Shift mode holds every scan flop on its chain and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while it shifts. Through the bypass
# they would otherwise reach the link and control outputs' gates directly.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ctl_rst_n]

source [file join [file dirname [info script]] cob_slice.common.sdc]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core    [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# ============================================================================
#  Core clock ports
# ============================================================================

# Links and core scan chains, 40% of the shift period
set core_inputs  [get_ports {ord_valid ord_data[*] rpt_ready tob_credit scan_en scan_mode}]
set core_outputs [get_ports {ord_ready rpt_valid rpt_data[*] tob_valid tob_data[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ============================================================================
#  Control clock ports
# ============================================================================

# Control port and control scan chain, 40% of the shift period
set_input_delay  {*}$control -max 4000 [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*] scan_in[15]}]
set_input_delay  {*}$control -min 0    [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*] scan_in[15]}]
set_output_delay {*}$control -max 4000 [get_ports {ctl_ack ctl_rdata[*] scan_out[15]}]
set_output_delay {*}$control -min 0    [get_ports {ctl_ack ctl_rdata[*] scan_out[15]}]
