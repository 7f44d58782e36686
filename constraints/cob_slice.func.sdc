# ============================================================================
#  cob_slice.func.sdc  Functional mode constraints
# ============================================================================

# Clocks
create_clock -name clk     -period 851   [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]

# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] cob_slice.common.sdc]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core    [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# ============================================================================
#  Core clock ports
# ============================================================================

# Order link
set_input_delay  {*}$core -max 340 [get_ports {ord_valid ord_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {ord_valid ord_data[*]}]
set_output_delay {*}$core -max 340 [get_ports ord_ready]
set_output_delay {*}$core -min 0   [get_ports ord_ready]

# Report link
set_input_delay  {*}$core -max 380 [get_ports rpt_ready]
set_input_delay  {*}$core -min 0   [get_ports rpt_ready]
set_output_delay {*}$core -max 380 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {rpt_valid rpt_data[*]}]

# Top-of-book link
set_input_delay  {*}$core -max 425 [get_ports tob_credit]
set_input_delay  {*}$core -min 0   [get_ports tob_credit]
set_output_delay {*}$core -max 425 [get_ports {tob_valid tob_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {tob_valid tob_data[*]}]

# Scan ports of the core chains
set scan_inputs  [get_ports {scan_en scan_mode}]
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set scan_budget [expr {0.4 * 851}]
set_input_delay  {*}$core -max $scan_budget $scan_inputs
set_input_delay  {*}$core -min 0            $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0            $scan_outputs

# ============================================================================
#  Control clock ports
# ============================================================================

# Control port
set_input_delay  {*}$control -max 4000 [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set_input_delay  {*}$control -min 0    [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set_output_delay {*}$control -max 4000 [get_ports {ctl_ack ctl_rdata[*]}]
set_output_delay {*}$control -min 0    [get_ports {ctl_ack ctl_rdata[*]}]

# Scan ports of the control chain
set_input_delay  {*}$control -max 4000 [get_ports scan_in[15]]
set_input_delay  {*}$control -min 0    [get_ports scan_in[15]]
set_output_delay {*}$control -max 4000 [get_ports scan_out[15]]
set_output_delay {*}$control -min 0    [get_ports scan_out[15]]
