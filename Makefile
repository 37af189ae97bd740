# ============================================================================
# Makefile: build, test and sign-off targets of MASHHAD-ATC
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD      := build
SIGNOFF    := signoff
THREADS    ?= 8

.PHONY: all test ci lint bench mutants coverage xcheck early model signoff \
        signoff-bank signoff-top xcheck-gate clean

all: test

# ----------------------------------------------------------------------------
# Checks on every landing (what .ci/run calls)
# ----------------------------------------------------------------------------
test ci: lint bench coverage mutants xcheck bank-gpl early floorplan-check

lint:
	scripts/lint.sh

bench:
	$(SIGNOFF) run signoff/atc_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top
	$(SIGNOFF) run signoff/atc_bank.toml --only lock,design,bench --out $(BUILD)/signoff/bench_bank

mutants:
	$(SIGNOFF) run signoff/atc_top.toml --only mutants --out $(BUILD)/signoff/mutants_top

coverage:
	$(SIGNOFF) run signoff/atc_top.toml --only coverage --out $(BUILD)/signoff/coverage_top
	$(SIGNOFF) run signoff/atc_bank.toml --only coverage --out $(BUILD)/signoff/coverage_bank

# Four-state check: no control output unknown after reset, and a copy with
# one reset removed that must fail
xcheck:
	scripts/xcheck.sh rtl
	scripts/xcheck.sh selftest

early: bank-place top-synth
	$(SIGNOFF) run signoff/atc_bank.toml --early $(BUILD)/atc_bank/placed.odb --out $(BUILD)/signoff/early_bank
	$(SIGNOFF) run signoff/atc_top.toml -D bank_views=none --early $(TOP_SYNTH_V) --out $(BUILD)/signoff/early_top

# ----------------------------------------------------------------------------
# Sign-off of both levels, bank first (outside CI; takes hours)
# ----------------------------------------------------------------------------
signoff: bank-place bank-views top-place
	$(SIGNOFF) run signoff/atc_bank.toml --out $(BUILD)/signoff/atc_bank
	$(SIGNOFF) run signoff/atc_top.toml --out $(BUILD)/signoff/atc_top

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	scripts/run_models.sh $(BUILD)/model

# ----------------------------------------------------------------------------
# Physical flow of both levels
# ----------------------------------------------------------------------------
include mk/flow.mk

clean:
	rm -rf $(BUILD)/*
