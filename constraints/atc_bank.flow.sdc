# ==============================================================================
# atc_bank.flow.sdc: bank partition, implementation flow
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays get twice the cell derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Partition budgets
# ------------------------------------------------------------------------------
# Every bank pin is registered inside the bank, so the spine owns most of the
# cycle. The longest spine route, from the east end to the far column, is about
# 600 um; repeated on M4 and M6 at about 30 ps per 100 um at the slow corner,
# with the driving register and the 4:1 select it takes about 300 ps, and the
# return buses over each row are no longer. The spine is given 600 ps, which
# leaves 400 ps inside the bank for the pin wire, the port buffer and setup.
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
