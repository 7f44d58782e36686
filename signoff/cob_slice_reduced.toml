# ------------------------------------------------------------------
#  cob_slice_reduced.toml  Sign-off configuration of the reduced outline
# ------------------------------------------------------------------

include = ["signoff/cob_slice_reduced.limits.toml", "signoff/cob_slice.common.toml", "flow/cob_slice_reduced.bumps.toml"]

design = "design.json"

[files]
synth = "build/synth/cob_slice.v"
def   = "build/pnr/reduced/final.def"
gds   = "build/pnr/reduced/final.gds"

# The reduced outline is the base's routed layout with the strip taken off.
# Every cell keeps its place, the tree and hold cells included. East pins
# move with the edge, and every other pin keeps its place.
[frozen]
start  = "build/pnr/base/final.def"
keep   = ["logic", "ports", "pin_order", "pins", "placement"]
except = ["scan_*"]
reason = "the east edge, which carries only the scan ports, moves west by the strip at the outline change"

# ------------------------------------------------------------------
#  Goals of revision B, at release 1.2's figures
# ------------------------------------------------------------------

[[goal]]
figure = "setup_slack_ns"
min    = 0.0406

[[goal]]
figure = "power_mw"
max    = 218.5

[[goal]]
figure = "clock_power_mw"
max    = 9.86
