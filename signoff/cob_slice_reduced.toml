# ------------------------------------------------------------------
#  cob_slice_reduced.toml  Sign-off configuration of the reduced outline
# ------------------------------------------------------------------

include = ["signoff/cob_slice_reduced.limits.toml", "signoff/cob_slice.common.toml", "flow/cob_slice_reduced.bumps.toml"]

design = "design.json"

[files]
synth = "build/synth/cob_slice.v"
def   = "build/pnr/reduced/final.def"
gds   = "build/pnr/reduced/final.gds"

# The frozen netlist is placed again in the smaller core, so only sizes
# and buffers may change. East pins move with the edge, every other pin
# keeps its place.
[frozen]
start  = "build/pnr/base/4_cts/cts.def"
keep   = ["logic", "ports", "pin_order", "pins"]
except = ["scan_*"]
reason = "the east edge, which carries only the scan ports, moves west by the strip at the outline change"
