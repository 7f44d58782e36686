# ------------------------------------------------------------------
#  cob_slice.toml  Sign-off configuration of the base outline
# ------------------------------------------------------------------

include = ["signoff/cob_slice.limits.toml", "signoff/cob_slice.common.toml", "flow/cob_slice.bumps.toml"]

design = "design.json"

[files]
synth = "build/synth/cob_slice.v"
def   = "build/pnr/base/final.def"
gds   = "build/pnr/base/final.gds"

# ------------------------------------------------------------------
#  Goals of revision B, at release 1.2's figures
# ------------------------------------------------------------------

[[goal]]
figure = "setup_slack_ns"
min    = 0.0368

[[goal]]
figure = "power_mw"
max    = 219.4

[[goal]]
figure = "clock_power_mw"
max    = 10.85
