# ------------------------------------------------------------------
#  cob_slice.limits.toml  --  specification limits of the slice
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 80,000 cells, because synthesis
# settings alone move the count by about half.
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
#  Timing
# ------------------------------------------------------------------

[timing]
# A crossing or asynchronous input is bounded by one core period.
max_delay_ns = 0.851

# Core clock at 1.175 GHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.851
uncertainty_ns = [0.008, 0.025]

# Control port clock
[[timing.clock]]
name           = ["ctl_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan ports, 40% of the period of their clock in every mode
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Order link
[[timing.port]]
name      = ["ord_*"]
modes     = ["func"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]

# Report link
[[timing.port]]
name      = ["rpt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Top-of-book link
[[timing.port]]
name      = ["tob_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Control port
[[timing.port]]
name      = ["ctl_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ------------------------------------------------------------------
#  Goals
# ------------------------------------------------------------------

# One order per two cycles, each fill beyond the first adding one
[[goal]]
figure = "bench_cycles_per_order"
max    = 2.0

# First report within 15 cycles of acceptance, without contention
[[goal]]
figure = "bench_max_first_report_cycles"
max    = 15

# Base outline fixed at RTL freeze, 232.956 by 348.570 um
[[goal]]
figure = "die_area_um2"
min    = 81201
max    = 81202
