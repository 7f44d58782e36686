# ------------------------------------------------------------------
#  cob_slice.toml  Sign-off configuration of the base outline
# ------------------------------------------------------------------

include = "signoff/cob_slice.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/cob_slice.v"
def   = "build/pnr/base/final.def"
gds   = "build/pnr/base/final.gds"

# ------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cob_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cob_slice.shift.sdc"]

# ------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# The kit ships an empty stub of this one, so the project's model stands.
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the scan outputs low"

# ------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------

[power]
mode   = "func"
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram7_64x256 = 3.0
