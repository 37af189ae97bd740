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

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
