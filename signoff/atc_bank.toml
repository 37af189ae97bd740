# ============================================================================
# atc_bank.toml: sign-off configuration of the bank partition
# ============================================================================
include = "signoff/atc_bank.limits.toml"
design  = "designs/atc_bank.json"

[files]
synth = "build/atc_bank/synth.v"
odb   = "build/atc_bank/final.odb"
gds   = "build/atc_bank/final.gds"

# Partition budgets: every bank pin is registered inside the bank, and the
# spine takes 600 ps of the cycle (the specification, section on port budgets)
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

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

# The response carries 80 bits of which the interface leaves the top 8 zero
[[allow]]
what   = "constant_output"
names  = ["rsp_data[72]", "rsp_data[73]", "rsp_data[74]", "rsp_data[75]",
          "rsp_data[76]", "rsp_data[77]", "rsp_data[78]", "rsp_data[79]"]
reason = "bits 79 to 72 of a response are zero in the interface's translated request format"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
