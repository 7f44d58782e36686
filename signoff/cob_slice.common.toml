# ------------------------------------------------------------------
#  cob_slice.common.toml  Sign-off settings shared by both outlines
# ------------------------------------------------------------------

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

# ------------------------------------------------------------------
#  Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ctl_addr[0]", "ctl_addr[1]"]
reason = "the control port takes byte addresses of 32-bit registers, so the two low bits are ignored"

[[allow]]
what   = "unread_input"
names  = [
    "ctl_wdata[1]", "ctl_wdata[3]", "ctl_wdata[4]", "ctl_wdata[5]",
    "ctl_wdata[6]", "ctl_wdata[7]", "ctl_wdata[8]", "ctl_wdata[9]",
    "ctl_wdata[10]", "ctl_wdata[11]", "ctl_wdata[12]", "ctl_wdata[13]",
    "ctl_wdata[14]", "ctl_wdata[15]", "ctl_wdata[16]", "ctl_wdata[17]",
    "ctl_wdata[18]", "ctl_wdata[19]", "ctl_wdata[20]", "ctl_wdata[21]",
    "ctl_wdata[22]", "ctl_wdata[23]", "ctl_wdata[24]", "ctl_wdata[25]",
    "ctl_wdata[26]", "ctl_wdata[27]", "ctl_wdata[28]", "ctl_wdata[29]",
    "ctl_wdata[30]", "ctl_wdata[31]"
]
reason = "no register has a writable bit there: ENABLE and CONTROL take bit 0 and STATUS bit 2"

[[allow]]
what   = "unread_input"
names  = [
    "ord_data[198]", "ord_data[199]", "ord_data[200]", "ord_data[201]",
    "ord_data[202]", "ord_data[203]", "ord_data[204]", "ord_data[205]",
    "ord_data[206]", "ord_data[207]", "ord_data[208]", "ord_data[209]",
    "ord_data[210]", "ord_data[211]", "ord_data[212]", "ord_data[213]",
    "ord_data[214]", "ord_data[215]", "ord_data[216]", "ord_data[217]",
    "ord_data[218]", "ord_data[219]", "ord_data[220]", "ord_data[221]",
    "ord_data[222]", "ord_data[223]", "ord_data[224]", "ord_data[225]",
    "ord_data[226]", "ord_data[227]", "ord_data[228]", "ord_data[229]",
    "ord_data[230]", "ord_data[231]", "ord_data[232]", "ord_data[233]",
    "ord_data[234]", "ord_data[235]", "ord_data[236]", "ord_data[237]",
    "ord_data[238]", "ord_data[239]", "ord_data[240]", "ord_data[241]",
    "ord_data[242]", "ord_data[243]", "ord_data[244]", "ord_data[245]",
    "ord_data[246]", "ord_data[247]", "ord_data[248]", "ord_data[249]",
    "ord_data[250]", "ord_data[251]", "ord_data[252]", "ord_data[253]",
    "ord_data[254]", "ord_data[255]"
]
reason = "reserved bits of the order word, which the specification ignores on input"

# ------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_port.request", "u_control.core_ack"]
reason = "request and acknowledge of the control port's four-phase handshake"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.first_stage"]
modes  = ["func"]
reason = "core reset input, asserted and released through its own two stages"

[[crossing]]
scheme = "reset"
from   = ["ctl_rst_n"]
to     = ["u_control_reset.first_stage"]
modes  = ["func"]
reason = "control reset input, asserted and released through its own two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_port.held_we", "u_control.u_port.held_index", "u_control.u_port.held_bit0", "u_control.u_port.held_bit2"]
reason = "frozen in the control domain while the request stands, and read by the core only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_control.core_rdata"]
to     = ["u_control.u_port.ctl_rdata"]
reason = "held by the core from before its acknowledge rises, and captured only once the synchronized acknowledge is high"
