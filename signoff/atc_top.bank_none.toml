# ============================================================================
# atc_top.bank_none.toml: the bank partition before its views exist
# ============================================================================
# CI synthesizes the top without placing the bank, so the early check sees the
# bank by its RTL ports alone
[[macro]]
name = "atc_bank"
