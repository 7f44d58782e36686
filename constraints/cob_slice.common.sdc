# ============================================================================
#  cob_slice.common.sdc  Margins, port loads and exceptions of both modes
# ============================================================================

# Margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have only a typical view, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# Their setup and hold times come from the same typical view, so both are
# lengthened by the same 10%. A check derate above 1 makes setup and hold
# at the memory pins harder, early for hold and late for setup.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
#  Control port crossing
# ============================================================================

# The registered request enters the core through a two-stage synchronizer,
# and the control clock's copies of the write flag, address and data are
# frozen while it stands, so these paths get one core period and no hold
# check.
set_max_delay 851 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk] \
    -comment "request synchronized in the core, host fields held while it stands"
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk] \
    -comment "request synchronized in the core, host fields held while it stands"

# The control domain takes the core's acknowledge through a synchronizer,
# and the read data only once that acknowledge is high, so these paths get
# one core period and no hold check.
set_max_delay 851 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk] \
    -comment "acknowledge synchronized in the control domain, read data held behind it"
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk] \
    -comment "acknowledge synchronized in the control domain, read data held behind it"

# ============================================================================
#  Asynchronous resets
# ============================================================================

# Both resets are asserted asynchronously and pass a two-stage synchronizer
# before any other register sees them, so they get one core period and no
# hold check.
set reset_inputs [get_ports {rst_n ctl_rst_n}]
set_max_delay 851 -ignore_clock_latency -from $reset_inputs \
    -comment "asynchronous reset into its two-stage synchronizer"
set_false_path -hold -from $reset_inputs \
    -comment "asynchronous reset into its two-stage synchronizer"
