# ============================================================================
#  cancel_only_logic.sdc  Clock of the ECO's added logic
# ============================================================================

create_clock -name clk -period 851 [get_ports clk]
