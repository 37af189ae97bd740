# ============================================================================
# atc_bank.toml: sign-off configuration of the bank partition
# ============================================================================
include = "signoff/atc_bank.limits.toml"
design  = "designs/atc_bank.json"

[files]
synth = "build/atc_bank/synth.v"
odb   = "build/atc_bank/final.odb"
gds   = "build/atc_bank/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/atc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atc_bank.shift.sdc"]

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
