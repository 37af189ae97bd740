# ==============================================================================
# atc_bank.views.sdc: bank partition, timing views
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------
# No driving cell here: write_timing_model would add the clock driver's delay
# to every arc of the view, which the top then counts a second time.
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
# The level that reads the view applies its own 5% to the block's arcs, so only
# the SRAMs' extra 5% for their typical-only views is written into it.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.95 -cell_delay $sram_cells
set_timing_derate -late  1.05 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Partition budgets
# ------------------------------------------------------------------------------
# Same budgets as the implementation flow
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Requests from the east
set_input_delay  {*}$outside -max 600 [get_ports {req_* rst_n}]
set_input_delay  {*}$outside -min 0   [get_ports {req_* rst_n}]

# Fills and credits from the west
set_input_delay  {*}$outside -max 600 [get_ports fil_*]
set_input_delay  {*}$outside -min 0   [get_ports fil_*]

# Responses to the west
set_output_delay {*}$outside -max 600 [get_ports rsp_*]
set_output_delay {*}$outside -min 0   [get_ports rsp_*]

# Credits to the east
set_output_delay {*}$outside -max 600 [get_ports crd_*]
set_output_delay {*}$outside -min 0   [get_ports crd_*]

# Error events
set_output_delay {*}$outside -max 600 [get_ports evt_*]
set_output_delay {*}$outside -min 0   [get_ports evt_*]

# Scan controls and data
# Scan enable and test mode stay free in the flow, so that shift paths are
# timed and repaired for hold at the functional period. They reach every
# scan flop and the clock gates' test pins, so they get the whole period here
# (shift allows 8 ns).
set_input_delay  {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -max 600 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
