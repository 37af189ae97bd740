# ============================================================================
# Makefile: build, test and sign-off targets of MASHHAD-ATC
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD      := build
SIGNOFF    := signoff
THREADS    ?= 8

.PHONY: all test ci ci-mutants ci-flow ci-checks lint bench bench-top bench-bank \
        bench-six mutants coverage coverage-top coverage-bank xcheck early early-bank early-top \
        model signoff signoff-bank signoff-top flat-timing scan-shift xcheck-gate \
        layout-check ir-split bus-plan clean

all: test

# ----------------------------------------------------------------------------
# Checks on every landing (what .ci/run calls)
# ----------------------------------------------------------------------------
# Cores of each sign-off run
SIGNOFF_CORES ?= $(THREADS)
MUTANT_CORES  ?= $(THREADS)

# The landing checks run in three lanes within THREADS cores: the mutants on
# all but two, the flow of both levels with its checks and early sign-off runs
# on one, and the simulations on one. Each lane is a make of its own with -j1,
# because the flow's make would otherwise run its steps side by side.
CI_FLOW   := bank-gpl floorplan-check early-bank top-synth early-top
CI_CHECKS := lint xcheck bench bench-six coverage

test ci:
	$(MAKE) --no-print-directory -j3 ci-mutants ci-flow ci-checks

ci-mutants:
	$(MAKE) --no-print-directory -j1 mutants MUTANT_CORES=$$(( $(THREADS) - 2 ))

ci-flow:
	$(MAKE) --no-print-directory -j1 $(CI_FLOW) SIGNOFF_CORES=1 GPL_CORES=1

ci-checks:
	$(MAKE) --no-print-directory -j1 $(CI_CHECKS) SIGNOFF_CORES=1

lint:
	scripts/lint.sh

bench: bench-top bench-bank

bench-top:
	$(SIGNOFF) run signoff/atc_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bench_top

bench-bank:
	$(SIGNOFF) run signoff/atc_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bench_bank

# The sustained workload on a six-bank build at three seeds, and the unsent
# owners of every link in every bank at one. Verilator does not run the table
# primitive of the kit's clock gate model, so the gate is built from the
# latch of the scan model. The C++ is compiled without optimization, which
# takes 3 minutes on one core against 7 at -O1.
SIX_BANKS := $(BUILD)/bench_six
SIX_RUNS  := six_banks:1 six_banks:2 six_banks:3 unsent_owner_order:1

bench-six:
	rm -rf $(SIX_BANKS)
	mkdir -p $(SIX_BANKS)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
	    '    atc_scan_icg u_gate (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));' \
	    'endmodule' > $(SIX_BANKS)/clock_gate.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 1 --top-module atc_tb \
	    -DATC_TB_BANKS=6 --Mdir $(SIX_BANKS)/obj -o bench \
	    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
	    tb/macros/*.v tb/scan/scan_icg.sv $(SIX_BANKS)/clock_gate.sv \
	    $$(python3 -c 'import json; d = json.load(open("designs/atc_top.json")); print(*d["files"], *d["bench"]["files"])') \
	    > $(SIX_BANKS)/build.log 2>&1
	status=0; \
	for run in $(SIX_RUNS); do \
	    test=$${run%:*}; \
	    seed=$${run#*:}; \
	    log=$(SIX_BANKS)/$$test-seed$$seed.log; \
	    $(SIX_BANKS)/obj/bench +test=$$test +seed=$$seed +period_ns=1.0 > $$log 2>&1 || true; \
	    grep -E "^(FIGURE hits_per_cycle |note: unsent owners: |BENCH)" $$log || true; \
	    if grep -q "BENCH FAIL" $$log || ! grep -qx "BENCH PASS" $$log; then \
	        echo "FAILED: six banks, $$test, seed $$seed ($$log)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

mutants:
	$(SIGNOFF) run signoff/atc_top.toml -j $(MUTANT_CORES) --only mutants --out $(BUILD)/signoff/mutants_top

coverage: coverage-top coverage-bank

coverage-top:
	$(SIGNOFF) run signoff/atc_top.toml -j $(SIGNOFF_CORES) --only coverage --out $(BUILD)/signoff/coverage_top

coverage-bank:
	$(SIGNOFF) run signoff/atc_bank.toml -j $(SIGNOFF_CORES) --only coverage --out $(BUILD)/signoff/coverage_bank

# Four-state check: no control output unknown after reset, and a copy with
# one reset removed that must fail
xcheck:
	scripts/xcheck.sh rtl
	scripts/xcheck.sh selftest

# The bank on its global placement, the top on its synthesized netlist
early: early-bank early-top

early-bank: bank-gpl
	$(SIGNOFF) run signoff/atc_bank.toml -j $(SIGNOFF_CORES) --early $(BANK_GPL_ODB) --out $(BUILD)/signoff/early_bank

early-top: top-synth
	$(SIGNOFF) run signoff/atc_top.toml -j $(SIGNOFF_CORES) -D bank_views=none --early $(TOP_SYNTH_V) \
	    --out $(BUILD)/signoff/early_top

# ----------------------------------------------------------------------------
# Sign-off of both levels, bank first (outside CI; takes hours)
# ----------------------------------------------------------------------------
# Every step runs even when an earlier one fails, and the target fails at the
# end if any did. Flat timing reads the netlists and parasitics that the
# sign-off runs write.
SIGNOFF_STEPS := signoff-bank signoff-top flat-timing scan-shift xcheck-gate \
                 layout-check ir-split

signoff: bank-views top-views top-final-image
	status=0; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || { echo "FAILED: $$step"; status=1; }; \
	done; \
	exit $$status

signoff-bank:
	$(SIGNOFF) run signoff/atc_bank.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/atc_bank

signoff-top:
	$(SIGNOFF) run signoff/atc_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/atc_top

# Flat timing of the top with the bank in all eight places, SS and FF, both modes
flat-timing:
	scripts/flat_timing.sh --top $(BUILD)/signoff/atc_top --bank $(BUILD)/signoff/atc_bank \
	    --out $(BUILD)/flat

# Scan shift through every chain: the bank in Icarus (four states), the flat
# top in Verilator (two states; Icarus needs over half an hour there)
scan-shift:
	scripts/scan_shift.py --top atc_bank --simulator icarus \
	    --netlist $(BUILD)/atc_bank/final.v --work $(BUILD)/scan/atc_bank
	scripts/scan_shift.py --top atc_top --simulator verilator --threads 2 \
	    --netlist $(BUILD)/atc_top/final.v --netlist $(BUILD)/atc_bank/final.v \
	    --work $(BUILD)/scan/atc_top

# The four-state check on the final netlists
xcheck-gate:
	scripts/xcheck.sh gate

# Floorplan, routing layers, threshold share and scan of each routed level
layout-check:
	CHECK_LEVEL=atc_bank CHECK_ODB=$(BUILD)/atc_bank/final.odb CHECK_CONFIG=flow/atc_bank/config.mk \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl
	CHECK_LEVEL=atc_top CHECK_ODB=$(BUILD)/atc_top/final.odb CHECK_CONFIG=flow/atc_top/config.mk \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

# The drops of the two levels add, and together stay within 3% per rail
ir-split:
	scripts/ir_split.py $(BUILD)/signoff/atc_bank $(BUILD)/signoff/atc_top

# ----------------------------------------------------------------------------
# Bus plan tables
# ----------------------------------------------------------------------------
# The tables in doc/generated, from the routed top's cut report and the logs
# of make flat-timing. The runs that made those databases must be named:
#   make bus-plan TOP_RUN=atc_top-route-10 BANK_RUN=atc_bank-route-8
BUS_ODB  ?= $(BUILD)/atc_top/final.odb
FLAT_DIR ?= $(BUILD)/flat

bus-plan:
	mkdir -p $(BUILD)/busplan
	BUS_ODB=$(BUS_ODB) BUS_REPORT=$(BUILD)/busplan/final_cut.rpt \
	    openroad -no_init -exit -threads 1 scripts/bus_cut.tcl > $(BUILD)/busplan/final_cut.log
	scripts/bus_plan_tables.py --cut $(BUILD)/busplan/final_cut.rpt --flat $(FLAT_DIR) \
	    --top-run '$(TOP_RUN)' --bank-run '$(BANK_RUN)' --out doc/generated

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
