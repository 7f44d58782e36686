# ============================================================================
#  cancel_only_logic.sdc  Timing of the ECO's added logic
# ============================================================================

# The logic is synthesized alone, without the wires that the layout adds
# between its registers, its inputs and their far-off loads. It is timed to
# a shorter clock so that the counter's carry takes a fast form, and the
# old data values, which arrive late from the existing logic, get as few
# levels as possible before their registers.
create_clock -name clk -period 450 [get_ports clk]

set_input_delay 100 -clock clk [get_ports {rst_n scan_mode reset_stage_n access_* transfer_* cancel_n}]
set_input_delay 330 -clock clk [get_ports {reason_old[*] read_value_old[*]}]
set_output_delay 50 -clock clk [all_outputs]
