# ============================================================================
# atc_top.toml: sign-off configuration of the top level
# ============================================================================
include = ["signoff/atc_top.limits.toml", "signoff/atc_top.bank_$bank_views.toml"]
name    = "atc_top"
design  = "designs/atc_top.json"

# The bank by its built views; CI, which does not place the bank, uses none
[vars]
bank_views = "built"

[files]
synth = "build/atc_top/synth.v"
odb   = "build/atc_top/final.odb"
gds   = "build/atc_top/final.gds"

# Scan data in functional mode: the scan muxes are held off, and the budget is
# that of the shift mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[mode]]
name = "func"
sdc  = ["constraints/atc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atc_top.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Bits 79 to 72 of each link's translated request are zero (Interface
# Specification, section 4.1)
[[allow]]
what   = "constant_output"
names  = ["xreq_data[72]", "xreq_data[73]", "xreq_data[74]", "xreq_data[75]",
          "xreq_data[76]", "xreq_data[77]", "xreq_data[78]", "xreq_data[79]",
          "xreq_data[152]", "xreq_data[153]", "xreq_data[154]", "xreq_data[155]",
          "xreq_data[156]", "xreq_data[157]", "xreq_data[158]", "xreq_data[159]",
          "xreq_data[232]", "xreq_data[233]", "xreq_data[234]", "xreq_data[235]",
          "xreq_data[236]", "xreq_data[237]", "xreq_data[238]", "xreq_data[239]",
          "xreq_data[312]", "xreq_data[313]", "xreq_data[314]", "xreq_data[315]",
          "xreq_data[316]", "xreq_data[317]", "xreq_data[318]", "xreq_data[319]"]
reason = "bits 79 to 72 of every translated request are zero in the interface's format"

# Bits [31:16] of a read come from ID alone, whose value (0x4154_4331) holds
# these bits at zero; every other register reads them as zero (Interface
# Specification, section 5.2)
[[allow]]
what   = "constant_output"
names  = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[19]", "reg_rdata[21]", "reg_rdata[23]",
          "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]",
          "reg_rdata[31]"]
reason = "bits [31:16] of every register but ID read zero, and ID holds these bits at zero"

# No register takes these write data bits: INJECT takes bits 0 to 2 and 4 to
# 7, and a counter is cleared by any write (Interface Specification, sections
# 5.2 and 5.3)
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[3]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]",
          "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
          "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
          "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field takes these write data bits"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# Clock-domain crossings
# The register port's toggle handshake between mgmt_clk and clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_mgmt.request_toggle", "u_reg_core.ack_toggle"]
reason = "request and acknowledge toggles of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_mgmt.hold_write", "u_reg_mgmt.hold_addr", "u_reg_mgmt.hold_wdata"]
to     = ["u_reg_core.access_write", "u_reg_core.access_addr", "u_reg_core.access_wdata"]
reason = "held in mgmt_clk from before the request toggle until its acknowledge, and sampled in clk only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_core.core_rdata"]
to     = ["u_reg_mgmt.reg_rdata"]
reason = "held in clk from before the acknowledge toggle, and sampled in mgmt_clk only after the synchronized toggle"

# Resets: each asynchronous reset is asserted at once and released through a
# two-stage synchronizer in every domain it reaches
[[crossing]]
scheme = "reset"
from   = ["rst_n", "mgmt_rst_n"]
reason = "asynchronous assertion, synchronized release in each clock domain (specification section 8)"

# Scan data into the partitions in functional mode
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["g_bank[*].u_bank.scan_in"]
modes  = ["func"]
reason = "scan_in moves only in shift mode; in func the partitions' scan muxes hold scan_en low and never select it"
