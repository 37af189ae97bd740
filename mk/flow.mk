# ==============================================================================
# flow.mk: physical flow targets for the bank and the top
# ==============================================================================

# Each stage runs when the content of its inputs changes; scripts/run_stage.sh
# keeps a digest of them in the stage's stamp. The flow's own make is entered
# through its do- targets, which rebuild without looking at file dates. The
# thread count is fixed, because results differ between thread counts. The
# flow's make must not run under make -j, which would run the do- targets of
# one call side by side.
FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES := 8
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
STAGE      := scripts/run_stage.sh
ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(DONT_USE)'

COMMON_RTL   := $(sort $(wildcard rtl/common/*.sv))

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-final \
        bank-gpl bank-timing bank-views \
        bank-check bank-image floorplan-check top-synth top-floorplan top-place \
        top-cts top-route top-final top-views top-timing top-check top-image top-final-image

# ------------------------------------------------------------------------------
# Bank partition
# ------------------------------------------------------------------------------
BANK_DIR     := build/atc_bank
BANK_RESULTS := $(BANK_DIR)/results/asap7/atc_bank/base
BANK_RTL     := $(sort $(wildcard rtl/bank/*.sv))
BANK_CONFIG  := flow/atc_bank/config.mk
BANK_FLOW    := $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(BANK_CONFIG) WORK_HOME=$(CURDIR)/$(BANK_DIR)
include flow/atc_bank/eco.mk flow/atc_bank/swap.mk flow/atc_bank/clock.mk flow/atc_bank/trim.mk
include flow/atc_top/trim.mk

# Threshold swaps once more after the clock-pin stage (flow/common/vt_swap.tcl,
# margins of flow/atc_bank/swap.mk). On atc_bank-route-26 that stage's
# second pass extracted -13.0 ps of setup and +6.1 ps of hold.
BANK_CLOCK_SWAP := 1

bank-synth:
	$(STAGE) $(BANK_DIR)/synth.stamp $(COMMON_RTL) $(BANK_RTL) $(BANK_CONFIG) \
	    constraints/atc_bank.flow.sdc -- $(BANK_FLOW) clean_synth synth
	cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_DIR)/synth.v

bank-floorplan: bank-synth
	$(STAGE) $(BANK_DIR)/floorplan.stamp $(BANK_DIR)/synth.stamp \
	    flow/atc_bank/pins.tcl flow/atc_bank/macros.tcl flow/atc_bank/pdn.tcl \
	    flow/common/scan_swap.tcl -- $(BANK_FLOW) do-floorplan

bank-place: bank-floorplan
	$(STAGE) $(BANK_DIR)/place.stamp $(BANK_DIR)/floorplan.stamp \
	    flow/common/scan_stitch.tcl flow/common/scan_ends.tcl -- $(BANK_FLOW) do-place
	cp $(BANK_RESULTS)/3_place.odb $(BANK_DIR)/placed.odb

bank-cts: bank-place
	$(STAGE) $(BANK_DIR)/cts.stamp $(BANK_DIR)/place.stamp constraints/atc_bank.flow.sdc $(BANK_CONFIG) \
	    flow/common/clock_tree_pre.tcl flow/common/clock_tree_post.tcl flow/common/sram_band.tcl \
	    -- $(BANK_FLOW) do-cts

bank-route: bank-cts
	$(STAGE) $(BANK_DIR)/route.stamp $(BANK_DIR)/cts.stamp flow/common/global_route_post.tcl \
	    -- $(BANK_FLOW) do-route

bank-final: bank-route
	$(STAGE) $(BANK_DIR)/final.stamp $(BANK_DIR)/route.stamp -- $(BANK_FLOW) do-finish do-gds
	$(STAGE) $(BANK_DIR)/eco.stamp $(BANK_DIR)/final.stamp flow/common/eco.tcl flow/common/sram_band.tcl \
	    $(BANK_CONFIG) flow/atc_bank/eco.mk \
	    -- $(MAKE) --no-print-directory -f mk/flow.mk eco LEVEL=bank ECO_CLOCK_UPSIZE=$(BANK_ECO_CLOCK_UPSIZE) \
	        ECO_ROUNDS=$(BANK_ECO_ROUNDS)
ifeq ($(BANK_VT_SWAP),1)
	$(STAGE) $(BANK_DIR)/swap.stamp $(BANK_DIR)/eco.stamp flow/common/vt_swap.tcl flow/atc_bank/swap.mk \
	    -- $(MAKE) --no-print-directory -f mk/flow.mk bank-swap-run
endif
ifeq ($(BANK_CLOCK_MOVE),1)
	$(STAGE) $(BANK_DIR)/clock.stamp $(BANK_DIR)/swap.stamp flow/common/clock_move.tcl flow/common/sram_band.tcl \
	    flow/atc_bank/clock.mk flow/atc_bank/clock_moves.tcl \
	    -- $(MAKE) --no-print-directory -f mk/flow.mk bank-clock-run
ifeq ($(BANK_CLOCK_SWAP),1)
	$(STAGE) $(BANK_DIR)/clock_swap.stamp $(BANK_DIR)/clock.stamp flow/common/vt_swap.tcl flow/atc_bank/swap.mk \
	    -- $(MAKE) --no-print-directory -f mk/flow.mk bank-clock-swap-run
ifeq ($(BANK_TRIM),1)
	$(STAGE) $(BANK_DIR)/trim.stamp $(BANK_DIR)/clock_swap.stamp flow/common/trim.tcl flow/common/sram_band.tcl \
	    flow/atc_bank/trim.mk flow/atc_bank/trim.tcl \
	    -- $(MAKE) --no-print-directory -f mk/flow.mk bank-trim-run
endif
endif
endif
	for kind in odb gds v sdc spef; do \
	    cp $(BANK_FINAL_RESULTS)/6_final.$$kind $(BANK_DIR)/final.$$kind; \
	done

# Threshold swaps on the paths that still miss after the ECO, as on the top
# (flow/common/vt_swap.tcl), with the margins of flow/atc_bank/swap.mk
BANK_ECO_RESULTS := $(BANK_DIR)/results/asap7/atc_bank/eco
BANK_SWAP        := $(BANK_DIR)/results/asap7/atc_bank/swap
BANK_CLOCK       := $(BANK_DIR)/results/asap7/atc_bank/clock
BANK_SWAP_RESULTS = $(if $(filter 1,$(BANK_VT_SWAP)),$(BANK_SWAP),$(BANK_ECO_RESULTS))
BANK_CLOCK_SWAP_RESULTS := $(BANK_DIR)/results/asap7/atc_bank/clock_swap
BANK_TRIM_RESULTS := $(BANK_DIR)/results/asap7/atc_bank/trim
BANK_CLOCK_RESULTS = $(if $(filter 1,$(BANK_CLOCK_SWAP)),$(if $(filter 1,$(BANK_TRIM)),$(BANK_TRIM_RESULTS),$(BANK_CLOCK_SWAP_RESULTS)),$(BANK_CLOCK))
BANK_FINAL_RESULTS = $(if $(filter 1,$(BANK_CLOCK_MOVE)),$(BANK_CLOCK_RESULTS),$(BANK_SWAP_RESULTS))

.PHONY: bank-swap-run
bank-swap-run:
	mkdir -p $(BANK_SWAP)
	cp $(BANK_ECO_RESULTS)/6_final.odb $(BANK_SWAP)/7_eco.odb
	cp $(BANK_ECO_RESULTS)/6_final.sdc $(BANK_SWAP)/7_eco.sdc
	$(BANK_FLOW) FLOW_VARIANT=swap run RUN_SCRIPT=$(CURDIR)/flow/common/vt_swap.tcl \
	    RUN_LOG_NAME_STEM=8_swap SWAP_SPEF=$(CURDIR)/$(BANK_ECO_RESULTS)/6_final.spef \
	    SWAP_SETUP_MARGIN=$(BANK_SWAP_SETUP_MARGIN) SWAP_HOLD_MARGIN=$(BANK_SWAP_HOLD_MARGIN)
	cp $(BANK_ECO_RESULTS)/6_final.sdc $(BANK_SWAP)/6_1_fill.sdc
	cp $(BANK_ECO_RESULTS)/6_final.sdc $(BANK_SWAP)/6_final.sdc
	$(BANK_FLOW) FLOW_VARIANT=swap do-6_report do-gds

# Named registers onto a leaf of the tree's usual arrival
# (flow/common/clock_move.tcl), with the settings of flow/atc_bank/clock.mk,
# then the final report and GDS of the result as the variant 'clock'. A
# second pass with no moves repairs hold and slew on the first pass's
# extraction, which read -28.8 ps of hold at FF where the first pass's
# estimates had +6.3 ps (atc_bank-route-26).
# Threshold swaps again on the clock-pin stage's result, with the same
# margins, for the setup that its moves and repeaters leave (variant
# 'clock_swap')
.PHONY: bank-clock-swap-run
bank-clock-swap-run:
	mkdir -p $(BANK_CLOCK_SWAP_RESULTS)
	cp $(BANK_CLOCK)/6_final.odb $(BANK_CLOCK_SWAP_RESULTS)/7_eco.odb
	cp $(BANK_CLOCK)/6_final.sdc $(BANK_CLOCK_SWAP_RESULTS)/7_eco.sdc
	$(BANK_FLOW) FLOW_VARIANT=clock_swap run RUN_SCRIPT=$(CURDIR)/flow/common/vt_swap.tcl \
	    RUN_LOG_NAME_STEM=8_swap SWAP_SPEF=$(CURDIR)/$(BANK_CLOCK)/6_final.spef \
	    SWAP_SETUP_MARGIN=$(BANK_SWAP_SETUP_MARGIN) SWAP_HOLD_MARGIN=$(BANK_SWAP_HOLD_MARGIN)
	cp $(BANK_CLOCK)/6_final.sdc $(BANK_CLOCK_SWAP_RESULTS)/6_1_fill.sdc
	cp $(BANK_CLOCK)/6_final.sdc $(BANK_CLOCK_SWAP_RESULTS)/6_final.sdc
	$(BANK_FLOW) FLOW_VARIANT=clock_swap do-6_report do-gds

# The last repairs on the threshold swaps' result and its extraction
# (flow/common/trim.tcl, settings in flow/atc_bank/trim.mk, named pins in
# flow/atc_bank/trim.tcl), then the final report and GDS as the variant
# 'trim'. Its SDC is the one that the stage read again with the tree built.
# A second pass with no named pins repairs what the first pass's extraction
# shows: on atc_bank-route-27 the first pass estimated hold at +7.0 ps and
# its extraction read -19.7 ps at FF, into an SRAM's write data behind a
# new repeater.
.PHONY: bank-trim-run
bank-trim-run:
	mkdir -p $(BANK_TRIM_RESULTS)
	cp $(BANK_CLOCK_SWAP_RESULTS)/6_final.odb $(BANK_TRIM_RESULTS)/7_eco.odb
	cp $(BANK_CLOCK_SWAP_RESULTS)/6_final.sdc $(BANK_TRIM_RESULTS)/7_eco.sdc
	$(BANK_FLOW) FLOW_VARIANT=trim run RUN_SCRIPT=$(CURDIR)/flow/common/trim.tcl \
	    RUN_LOG_NAME_STEM=8_trim TRIM_SPEF=$(CURDIR)/$(BANK_CLOCK_SWAP_RESULTS)/6_final.spef \
	    TRIM_FILE=$(CURDIR)/flow/atc_bank/trim.tcl \
	    TRIM_CLOCK_SLEW=$(BANK_TRIM_CLOCK_SLEW) TRIM_SLEW_LIMIT=$(BANK_TRIM_SLEW_LIMIT)
	cp $(BANK_TRIM_RESULTS)/6_1_fill.odb $(BANK_TRIM_RESULTS)/7_eco.odb
	cp $(BANK_TRIM_RESULTS)/8_trim.sdc $(BANK_TRIM_RESULTS)/7_eco.sdc
	cp $(BANK_TRIM_RESULTS)/8_trim.spef $(BANK_TRIM_RESULTS)/8_trim_1.spef
	$(BANK_FLOW) FLOW_VARIANT=trim run RUN_SCRIPT=$(CURDIR)/flow/common/trim.tcl \
	    RUN_LOG_NAME_STEM=8_trim_2 TRIM_SPEF=$(CURDIR)/$(BANK_TRIM_RESULTS)/8_trim_1.spef TRIM_FILE= \
	    TRIM_CLOCK_SLEW=$(BANK_TRIM_CLOCK_SLEW) TRIM_SLEW_LIMIT=$(BANK_TRIM_SLEW_LIMIT)
	cp $(BANK_TRIM_RESULTS)/8_trim.sdc $(BANK_TRIM_RESULTS)/6_1_fill.sdc
	cp $(BANK_TRIM_RESULTS)/8_trim.sdc $(BANK_TRIM_RESULTS)/6_final.sdc
	$(BANK_FLOW) FLOW_VARIANT=trim do-6_report do-gds

.PHONY: bank-clock-run
bank-clock-run:
	mkdir -p $(BANK_CLOCK)
	cp $(BANK_SWAP_RESULTS)/6_final.odb $(BANK_CLOCK)/7_eco.odb
	cp $(BANK_SWAP_RESULTS)/6_final.sdc $(BANK_CLOCK)/7_eco.sdc
	$(BANK_FLOW) FLOW_VARIANT=clock run RUN_SCRIPT=$(CURDIR)/flow/common/clock_move.tcl \
	    RUN_LOG_NAME_STEM=8_clock CLOCK_SPEF=$(CURDIR)/$(BANK_SWAP_RESULTS)/6_final.spef \
	    CLOCK_MOVES_FILE=$(CURDIR)/flow/atc_bank/clock_moves.tcl \
	    CLOCK_MOVE_RADIUS=$(BANK_CLOCK_MOVE_RADIUS) CLOCK_MOVE_WINDOW=$(BANK_CLOCK_MOVE_WINDOW)
	cp $(BANK_CLOCK)/6_1_fill.odb $(BANK_CLOCK)/7_eco.odb
	cp $(BANK_CLOCK)/8_clock.spef $(BANK_CLOCK)/8_clock_1.spef
	$(BANK_FLOW) FLOW_VARIANT=clock run RUN_SCRIPT=$(CURDIR)/flow/common/clock_move.tcl \
	    RUN_LOG_NAME_STEM=8_clock_2 CLOCK_SPEF=$(CURDIR)/$(BANK_CLOCK)/8_clock_1.spef CLOCK_MOVES_FILE= \
	    CLOCK_MOVE_RADIUS=$(BANK_CLOCK_MOVE_RADIUS) CLOCK_MOVE_WINDOW=$(BANK_CLOCK_MOVE_WINDOW)
	cp $(BANK_SWAP_RESULTS)/6_final.sdc $(BANK_CLOCK)/6_1_fill.sdc
	cp $(BANK_SWAP_RESULTS)/6_final.sdc $(BANK_CLOCK)/6_final.sdc
	$(BANK_FLOW) FLOW_VARIANT=clock do-6_report do-gds

# CI stops after global placement and holds the result to the checks, the
# floorplan check and the early sign-off run included. The timer's 'not found'
# is a constraint that matches nothing. CI places on one thread (GPL_CORES) to
# stay within its share of the cores; synthesis and floorplan take one thread
# whatever NUM_CORES says, so their stamps stay those of the full flow.
BANK_GPL_ODB := $(BANK_DIR)/global_placed.odb
GPL_CORES    ?= $(FLOW_CORES)

bank-gpl: bank-floorplan
	$(STAGE) $(BANK_DIR)/global_place.stamp $(BANK_DIR)/floorplan.stamp \
	    flow/common/scan_stitch.tcl flow/common/scan_ends.tcl -- $(BANK_FLOW) NUM_CORES=$(GPL_CORES) \
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(BANK_RESULTS)/3_3_place_gp.odb $(BANK_GPL_ODB)
	$(BANK_FLOW) NUM_CORES=$(GPL_CORES) run RUN_SCRIPT=$(CURDIR)/flow/common/check_design.tcl \
	    RUN_LOG_NAME_STEM=check_design CHECK_ODB=$(CURDIR)/$(BANK_GPL_ODB) CHECK_GLOBAL_PLACED=1
	! grep -E 'STA-[0-9]+\].*not found' $(BANK_DIR)/logs/asap7/atc_bank/base/check_design.log

floorplan-check: bank-gpl
	CHECK_LEVEL=atc_bank CHECK_ODB=$(BANK_GPL_ODB) CHECK_CONFIG=$(BANK_CONFIG) CHECK_GLOBAL_PLACED=1 \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

bank-timing: bank-place
	for mode in func shift flow; do \
	    $(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl \
	        RUN_LOG_NAME_STEM=timing_$$mode REPORT_MODE=$$mode \
	        REPORT_ODB=$(CURDIR)/$(BANK_DIR)/placed.odb \
	        REPORT_SDC=$(CURDIR)/constraints/atc_bank.$$mode.sdc \
	        REPORT_FILE=$(CURDIR)/$(BANK_DIR)/timing_$$mode.rpt || exit 1; \
	done

# Timing views for the top, one corner to a session, from the routed bank
# and its extracted parasitics (the kit has one set of extraction rules)
bank-views: bank-final
	$(STAGE) $(BANK_DIR)/views.stamp $(BANK_DIR)/final.odb $(BANK_DIR)/final.spef \
	    $(BANK_DIR)/final.gds $(BANK_DIR)/final.v flow/common/write_views.tcl \
	    constraints/atc_bank.views.sdc constraints/atc_bank.func.sdc constraints/atc_bank.shift.sdc \
	    -- $(MAKE) -f mk/flow.mk views-written LEVEL=bank

bank-check: bank-place
	CHECK_LEVEL=atc_bank CHECK_ODB=$(BANK_DIR)/placed.odb CHECK_CONFIG=$(BANK_CONFIG) \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

bank-image: bank-place
	IMAGE_ODB=$(BANK_DIR)/placed.odb IMAGE_PNG=$(BANK_DIR)/placed.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/common/layout_image.tcl

# ------------------------------------------------------------------------------
# ECO on a routed level
# ------------------------------------------------------------------------------
# Timing repair on the routed database with its extracted parasitics, then
# the flow's final report and GDS of the result as the variant 'eco'.
LEVEL_FLOW    = $(if $(filter bank,$(LEVEL)),$(BANK_FLOW),$(TOP_FLOW))
LEVEL_RESULTS = $(if $(filter bank,$(LEVEL)),$(BANK_RESULTS),$(TOP_RESULTS))
LEVEL_DIR     = $(if $(filter bank,$(LEVEL)),$(BANK_DIR),$(TOP_DIR))
LEVEL_ECO     = $(if $(filter bank,$(LEVEL)),flow/common/eco.tcl,flow/atc_top/eco.tcl)
LEVEL_NAME    = atc_$(LEVEL)

# A level's hand-off views: abstract and one timing view a corner, each
# corner in a session of its own (with several corners loaded, every view
# would get the slow corner's clock-to-output), written from an SDC without
# the driving cell; then GDS, netlist, parasitics and the constraints of
# both modes
.PHONY: views-written
views-written:
	for corner in slow fast typical; do \
	    $(LEVEL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
	        RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	        VIEW_ODB=$(CURDIR)/$(LEVEL_DIR)/final.odb \
	        VIEW_SPEF=$(CURDIR)/$(LEVEL_DIR)/final.spef \
	        VIEW_SDC=$(CURDIR)/constraints/$(LEVEL_NAME).views.sdc \
	        VIEW_DIR=$(CURDIR)/$(LEVEL_DIR)/views || exit 1; \
	done
	for kind in gds v spef; do cp $(LEVEL_DIR)/final.$$kind $(LEVEL_DIR)/views/$(LEVEL_NAME).$$kind; done
	for mode in func shift; do \
	    cp constraints/$(LEVEL_NAME).$$mode.sdc $(LEVEL_DIR)/views/$(LEVEL_NAME).$$mode.sdc; \
	done

# A level may run its ECO at a thread count of its own (ECO_CORES), fixed as
# the flow's is.
.PHONY: eco
eco:
	$(LEVEL_FLOW) $(if $(ECO_CORES),NUM_CORES=$(ECO_CORES)) run RUN_SCRIPT=$(CURDIR)/$(LEVEL_ECO) \
	    RUN_LOG_NAME_STEM=7_eco ECO_SPEF=$(CURDIR)/$(LEVEL_RESULTS)/6_final.spef \
	    $(if $(ECO_CLOCK_UPSIZE),ECO_CLOCK_UPSIZE=$(ECO_CLOCK_UPSIZE)) $(if $(ECO_ROUNDS),ECO_ROUNDS=$(ECO_ROUNDS))
	mkdir -p $(LEVEL_RESULTS)/../eco
	cp $(LEVEL_RESULTS)/7_eco.odb $(LEVEL_RESULTS)/../eco/6_1_fill.odb
	cp $(LEVEL_RESULTS)/6_final.sdc $(LEVEL_RESULTS)/../eco/6_1_fill.sdc
	cp $(LEVEL_RESULTS)/6_final.sdc $(LEVEL_RESULTS)/../eco/6_final.sdc
	$(LEVEL_FLOW) $(if $(ECO_CORES),NUM_CORES=$(ECO_CORES)) FLOW_VARIANT=eco do-6_report do-gds

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------
TOP_DIR     := build/atc_top
# The top's ECO stage. On the routed top of atc_top-route-12 its incremental
# detailed route stopped on DRT-1231 at the scan-enable pins of registers
# that it had not touched, whether the wires of the nets beside its cells or
# on its rerouted nets came off or its cells were padded (atc_top-eco-1).
# Its top-level script (flow/atc_top/eco.tcl) routes every signal net again
# in its first round instead, which routed clean on a copy of
# atc_top-route-13 (atc_top-eco-2). Its settings are in flow/atc_top/eco.mk.
TOP_ECO     := 1
# Its routes take most of its time, and nothing else runs beside it in make
# signoff, so it has threads of its own.
TOP_ECO_CORES := 12
# The threshold swaps after the ECO (flow/common/vt_swap.tcl). The
# incremental global route around them takes the detailed wires off the nets
# of the swapped cells (856 nets in atc_top-route-15, which the sign-off of
# that run found without parasitics), and routing only those nets stopped on
# DRT-1231 in a trial (atc_top-route-16). The stage therefore routes every
# signal net again on its guides, as the ECO does, and stops on a violation
# or on a routed net left without wires. On the ECO's result of
# atc_top-route-16 it swapped 165 cells and routed clean (atc_top-route-17).
# The ECO's setup repair is off (flow/atc_top/eco.mk), so after the global
# route only these swaps repair setup.
TOP_VT_SWAP   := 1
# The swaps' margins, that into the partitions too, are in flow/atc_top/eco.mk.
TOP_RESULTS := $(TOP_DIR)/results/asap7/atc_top/base
TOP_RTL     := $(sort $(wildcard rtl/top/*.sv))
TOP_CONFIG  := flow/atc_top/config.mk
# The top's layout stages run at a thread count of its own: nothing else of
# the flow runs beside them once the bank's views are written. Its synthesis
# stays at FLOW_CORES.
TOP_CORES   := 12
TOP_FLOW    := $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_DIR) \
               BANK_VIEWS=$(CURDIR)/$(BANK_DIR)/views

# Synthesis reads the bank as a black box from a port-only model of its RTL,
# so CI can synthesize the top without the bank's views; the floorplan needs them.
TOP_SYNTH_V := $(TOP_DIR)/synth.v
BANK_PORTS  := $(TOP_DIR)/atc_bank_ports.v
SRAM_LIBS   := $(foreach sram,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,\
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)

top-synth:
	$(STAGE) $(TOP_DIR)/synth.stamp $(COMMON_RTL) $(TOP_RTL) $(BANK_RTL) $(TOP_CONFIG) \
	    flow/atc_top/bank_ports.tcl flow/common/keep_registers.tcl constraints/atc_top.flow.sdc -- \
	    $(MAKE) --no-print-directory -f mk/flow.mk top-synth-run
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_SYNTH_V)

.PHONY: top-synth-run
top-synth-run:
	mkdir -p $(TOP_DIR)
	PORTS_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(SRAM_LIBS)" \
	PORTS_FILES="rtl/common/atc_pkg.sv $(filter-out %/atc_pkg.sv,$(COMMON_RTL)) $(BANK_RTL)" \
	PORTS_OUT=$(BANK_PORTS) yosys -q -c flow/atc_top/bank_ports.tcl
	$(TOP_FLOW) NUM_CORES=$(FLOW_CORES) BANK_PORTS=$(CURDIR)/$(BANK_PORTS) clean_synth $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v

# The floorplan and placement follow the bank's abstract, the clock tree and
# later stages its timing views as well.
BANK_LIBS := $(foreach corner,slow fast typical,$(BANK_DIR)/views/atc_bank_$(corner).lib)

top-floorplan: top-synth bank-views
	$(STAGE) $(TOP_DIR)/floorplan.stamp $(TOP_DIR)/synth.stamp $(BANK_DIR)/views/atc_bank.lef \
	    flow/atc_top/pins.tcl flow/atc_top/macros.tcl flow/atc_top/blockages.tcl flow/atc_top/pdn.tcl \
	    flow/common/scan_swap.tcl -- $(TOP_FLOW) BANK_PORTS=$(CURDIR)/$(BANK_PORTS) \
	    do-1_synth do-floorplan

top-place: top-floorplan
	$(STAGE) $(TOP_DIR)/place.stamp $(TOP_DIR)/floorplan.stamp \
	    flow/common/scan_stitch.tcl flow/common/scan_ends.tcl flow/atc_top/resize_pre.tcl \
	    -- $(TOP_FLOW) do-place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_DIR)/placed.odb

top-cts: top-place
	$(STAGE) $(TOP_DIR)/cts.stamp $(TOP_DIR)/place.stamp $(BANK_LIBS) constraints/atc_top.flow.sdc $(TOP_CONFIG) \
	    flow/atc_top/clock_tree_pre.tcl flow/atc_top/clock_tree_balance.tcl \
	    flow/atc_top/clock_tree_post.tcl flow/atc_top/clock_pins.tcl flow/common/clock_tree_pre.tcl \
	    flow/common/clock_tree_post.tcl flow/common/hold_bulk.tcl \
	    flow/common/sram_band.tcl \
	    -- $(TOP_FLOW) do-cts

top-route: top-cts
	$(STAGE) $(TOP_DIR)/route.stamp $(TOP_DIR)/cts.stamp flow/atc_top/global_route_post.tcl \
	    flow/atc_top/global_route_pre.tcl flow/atc_top/clock_route.tcl \
	    -- $(TOP_FLOW) do-route

top-final: top-route
	$(STAGE) $(TOP_DIR)/final.stamp $(TOP_DIR)/route.stamp flow/atc_top/layer_rc.tcl \
	    $(BANK_DIR)/views/atc_bank.gds \
	    -- $(TOP_FLOW) do-finish do-gds
ifeq ($(TOP_ECO),1)
	$(STAGE) $(TOP_DIR)/eco.stamp $(TOP_DIR)/final.stamp flow/atc_top/eco.tcl flow/atc_top/route_all.tcl \
	    flow/atc_top/eco.mk flow/common/eco.tcl flow/common/hold_bulk.tcl flow/common/sram_band.tcl \
	    -- $(MAKE) --no-print-directory -f mk/flow.mk eco LEVEL=top ECO_CORES=$(TOP_ECO_CORES)
ifeq ($(TOP_VT_SWAP),1)
	$(STAGE) $(TOP_DIR)/swap.stamp $(TOP_DIR)/eco.stamp flow/common/vt_swap.tcl flow/atc_top/eco.mk \
	    -- $(MAKE) --no-print-directory -f mk/flow.mk top-swap-run ECO_CORES=$(TOP_ECO_CORES)
ifeq ($(TOP_TRIM),1)
	$(STAGE) $(TOP_DIR)/trim.stamp $(TOP_DIR)/swap.stamp flow/common/trim.tcl flow/common/sram_band.tcl \
	    flow/atc_top/trim.tcl flow/atc_top/route_all.tcl flow/atc_top/trim.mk \
	    -- $(MAKE) --no-print-directory -f mk/flow.mk top-trim-run ECO_CORES=$(TOP_ECO_CORES)
endif
endif
endif
	for kind in odb gds v sdc spef; do \
	    cp $(TOP_FINAL_RESULTS)/6_final.$$kind $(TOP_DIR)/final.$$kind; \
	done

# Faster threshold flavours on the paths that still miss after the ECO's
# route, with no new route (flow/common/vt_swap.tcl), then the final report
# and GDS of the result as the variant 'swap'
TOP_ECO_RESULTS := $(TOP_DIR)/results/asap7/atc_top/eco
TOP_SWAP        := $(TOP_DIR)/results/asap7/atc_top/swap
TOP_TRIM_RESULTS := $(TOP_DIR)/results/asap7/atc_top/trim
# The last stage that ran gives the final database
TOP_SWAP_RESULTS  = $(if $(filter 1,$(TOP_TRIM)),$(TOP_TRIM_RESULTS),$(TOP_SWAP))
TOP_FINAL_RESULTS = $(if $(filter 1,$(TOP_ECO)),$(if $(filter 1,$(TOP_VT_SWAP)),$(TOP_SWAP_RESULTS),$(TOP_ECO_RESULTS)),$(TOP_RESULTS))

.PHONY: top-swap-run
top-swap-run:
	mkdir -p $(TOP_SWAP)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_SWAP)/7_eco.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_SWAP)/7_eco.sdc
	$(TOP_FLOW) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=swap run RUN_SCRIPT=$(CURDIR)/flow/common/vt_swap.tcl \
	    RUN_LOG_NAME_STEM=8_swap SWAP_SPEF=$(CURDIR)/$(TOP_ECO_RESULTS)/6_final.spef
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_SWAP)/6_1_fill.sdc
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_SWAP)/6_final.sdc
	$(TOP_FLOW) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=swap do-6_report do-gds

# The last repairs' passes (top-trim-run) are in flow/atc_top/trim.mk, whose
# content the stage's stamp covers

# Hand-off views of the top, as for the bank
top-views: top-final
	$(STAGE) $(TOP_DIR)/views.stamp $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef \
	    $(TOP_DIR)/final.gds $(TOP_DIR)/final.v flow/common/write_views.tcl \
	    constraints/atc_top.views.sdc constraints/atc_top.func.sdc constraints/atc_top.shift.sdc \
	    -- $(MAKE) -f mk/flow.mk views-written LEVEL=top

top-timing: top-place
	for mode in func shift flow; do \
	    $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl \
	        RUN_LOG_NAME_STEM=timing_$$mode REPORT_MODE=$$mode \
	        REPORT_ODB=$(CURDIR)/$(TOP_DIR)/placed.odb \
	        REPORT_SDC=$(CURDIR)/constraints/atc_top.$$mode.sdc \
	        REPORT_FILE=$(CURDIR)/$(TOP_DIR)/timing_$$mode.rpt || exit 1; \
	done

top-check: top-place
	CHECK_LEVEL=atc_top CHECK_ODB=$(TOP_DIR)/placed.odb CHECK_CONFIG=$(TOP_CONFIG) \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

top-image: top-place
	IMAGE_ODB=$(TOP_DIR)/placed.odb IMAGE_PNG=$(TOP_DIR)/placed.png IMAGE_DENSITY=1 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/common/layout_image.tcl

top-final-image: top-final
	IMAGE_ODB=$(TOP_DIR)/final.odb IMAGE_PNG=$(TOP_DIR)/final.png IMAGE_ROUTING=1 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/common/layout_image.tcl
