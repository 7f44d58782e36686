# ------------------------------------------------------------------
#  cob_slice_eco.toml  Sign-off of the cancel-only ECO, base outline
# ------------------------------------------------------------------

include = ["signoff/cob_slice.limits.toml", "signoff/cob_slice.common.toml", "flow/cob_slice.bumps.toml"]

# The patched copy's RTL, model and testbench
design = "eco/design.json"

[files]
synth = "build/eco/synth/cob_slice.v"
def   = "build/pnr/base_eco/final.def"
gds   = "build/pnr/base_eco/final.gds"

# Only cells are added and wires rerouted on the routed 1.1 layout
[frozen]
start  = "build/pnr/base/5_route/route.def"
keep   = ["placement", "ports", "pins", "pin_order", "outline"]
reason = "the ECO adds the cancel-only logic in free sites and moves no cell of release 1.1"

# ------------------------------------------------------------------
#  ECO targets
# ------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

# Only fill and decap cells give way, under the added cells (263 in the
# base and 274 in the reduced outline, by the ECO stage's report)
[[goal]]
figure = "cells_removed"
max    = 300

# The added logic's 232 cells, at most 15 delay cells ahead of rejoined
# scan inputs, at most 20 repair buffers, and at most 200 fill cells in the
# gaps that the added cells leave
[[goal]]
figure = "cells_added"
max    = 467

# The ECO joins or changes 372 nets; the router may rewire as many
# neighbours again
[[goal]]
figure = "nets_rerouted"
max    = 744

# Release 1.1's slack less 5 ps (runs 061 and 062)
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.033664

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.008607
