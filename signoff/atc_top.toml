# ============================================================================
# atc_top.toml: sign-off configuration of the top level
# ============================================================================
include = "signoff/atc_top.limits.toml"
design  = "designs/atc_top.json"

[files]
synth = "build/atc_top/synth.v"
odb   = "build/atc_top/final.odb"
gds   = "build/atc_top/final.gds"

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

[[macro]]
name = "atc_bank"
lef  = "build/atc_bank/views/atc_bank.lef"
gds  = "build/atc_bank/final.gds"
lib  = { slow = "build/atc_bank/views/atc_bank_slow.lib", fast = "build/atc_bank/views/atc_bank_fast.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
