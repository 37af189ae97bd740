# ============================================================================
# atc_top.bank_built.toml: the bank partition by its built views
# ============================================================================
[[macro]]
name = "atc_bank"
lef  = "build/atc_bank/views/atc_bank.lef"
gds  = "build/atc_bank/final.gds"
lib  = { slow = "build/atc_bank/views/atc_bank_slow.lib", typical = "build/atc_bank/views/atc_bank_typical.lib", fast = "build/atc_bank/views/atc_bank_fast.lib" }

