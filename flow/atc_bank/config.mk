# ==============================================================================
# config.mk: flow settings for the bank partition
# ==============================================================================

ATC_ROOT   := $(or $(ATC_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))
BANK_FLOW   = $(ATC_ROOT)/flow/atc_bank
COMMON_FLOW = $(ATC_ROOT)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = atc_bank
export DESIGN_NICKNAME = atc_bank

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
BANK_RTL ?= $(ATC_ROOT)/rtl/bank

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(ATC_ROOT)/rtl/common/atc_pkg.sv \
                            $(filter-out %/atc_pkg.sv,$(sort $(wildcard $(ATC_ROOT)/rtl/common/*.sv))) \
                            $(sort $(wildcard $(BANK_RTL)/*.sv))
export SDC_FILE           = $(ATC_ROOT)/constraints/atc_bank.flow.sdc

# SRAM views are typical only and serve both corners
SRAMS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical corner gives only the timing view for sign-off's typical corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Mapped at the slow corner. The stock adder map and ABC's own structuring
# give slow carry chains, and LVT first gives the flops and clock buffers.
# DFFHQx4 goes into DONT_USE_CELLS on the make command line, because the
# platform assigns that list after this file is read.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# 150.12 um wide (2,780 sites) by 126.36 um high (468 rows); the core sits
# four rows and twenty sites inside the die.
export DIE_AREA  = 0 0 150.12 126.36
export CORE_AREA = 1.08 1.08 149.04 125.28

export FOOTPRINT_TCL       = $(BANK_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(BANK_FLOW)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The cells take about 41% of the free area. At a density of 0.55 the placer
# left the south-east corner and the south ends of the channels empty and
# packed the north band and the channel between the translation SRAMs: the
# global route overflowed there (20 gcells, atc_bank-route-19), and with
# more tracks it routed round it, which doubled the loads of the walk-to-
# output nets and cost 300 ps of setup (atc_bank-route-23). 0.48 spreads the
# same cells over about 85% of the free area, and routed globally with
# setup met (atc_bank-route-21 and 22).
export PLACE_DENSITY         = 0.48
export SCAN_CHAIN_CLOCKS     = clk clk
export SCAN_RESET_PORTS      = rst_n
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# One tree from the clock pin, BUFx24 at the root and BUFx12 below, with the
# leaf clusters left to the tree builder. No non-default rule: with double
# spacing on the clock nets, global routing spent its iterations taking the
# rule off net by net. The SRAMs join the register tree after it is built
# (clock_tree_post.tcl), and the port budgets follow the tree, so timing
# repair runs in that hook after the SDC is read again (the flow has dropped
# SDC_FILE by then). A hold margin of 6 ps covers the difference that flat
# timing shows inside a block.
export CTS_ARGS = -sink_clustering_enable -root_buf BUFx24_ASAP7_75t_L \
                  -buf_list BUFx12_ASAP7_75t_L -repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(COMMON_FLOW)/clock_tree_pre.tcl
export POST_CTS_TCL           = $(COMMON_FLOW)/clock_tree_post.tcl
export ATC_SDC                = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 6

# Hold misses that the resizer leaves get cells ahead of their own pin
# (flow/common/hold_bulk.tcl). Its repair at global route left an xlat
# SRAM's address 40.8 ps short at FF after 1,090 s (RSZ-0064), where that
# SRAM's clock came late and the address net is shared with three SRAMs
# with less setup slack (atc_bank-route-16). Mending every hold miss that way
# instead cost 103 ps of setup (atc_bank-route-17).
export ATC_HOLD_LEFTOVERS     = 1


# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_INCREMENTAL_REPAIR      = 1
export POST_GLOBAL_ROUTE_TCL        = $(COMMON_FLOW)/global_route_post.tcl

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
# The fake SRAMs have abstracts but no layout.
export GDS_ALLOW_EMPTY     = fake.*
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# The ECO extracts its routed result after each round and repairs again
# while that misses. The setup and slew margins cover the estimates of the
# nets that one round changes. The hold margin keeps the 6 ps that flat
# timing loses inside a block, and 2 ps for the last round's estimates.
# Three rounds read -89.3, -25.2 and -15.2 ps of setup on their extractions,
# still gaining when they ended (atc_bank-eco-2), so up to five run; the
# rounds stop once one extracts clean.
export ECO_ROUNDS       = 5
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN  = 8
export ECO_SLEW_MARGIN  = 10
export ECO_CAP_MARGIN   = 10
