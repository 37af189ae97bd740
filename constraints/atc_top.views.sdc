# ==============================================================================
# atc_top.views.sdc: top level, timing views for integration
# ==============================================================================

# The functional constraints of atc_top.func.sdc, line for line, without the
# inputs' driving cell: write_timing_model would add the clock driver's delay
# to every arc of the view, which the level that reads it then counts a second
# time. The chip's own drivers and loads apply there.

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk mgmt_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk mgmt_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan enable low: registers capture functional data
set_case_analysis 0 [get_ports scan_en]
# Test mode low: clock gates follow their enables and resets pass the synchronizers
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set east_inputs  [get_ports {lkup_valid* lkup_data*}]
set east_outputs [get_ports {lkup_ready*}]
set west_inputs  [get_ports {xreq_ready* atsreq_np_credit* atsreq_p_credit* atscpl_valid* atscpl_data*}]
set west_outputs [get_ports {xreq_valid* xreq_data* atsreq_valid* atsreq_data* atscpl_credit*}]
set reg_inputs   [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs  [get_ports {reg_ack reg_rdata*}]

set_load 4 [all_outputs]
set_load 3 $east_outputs
set_load 6 $west_outputs

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# East: lookups from the DMA engines, which abut the block
set_input_delay  {*}$core_outside -max 400 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 400 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# West: translated requests and the ATS channels of the link controllers
set_input_delay  {*}$core_outside -max 550 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 550 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# South: register port on the management clock
set_input_delay  {*}$mgmt_outside -max 2000 $reg_inputs
set_input_delay  {*}$mgmt_outside -min 0    $reg_inputs
set_output_delay {*}$mgmt_outside -max 2000 $reg_outputs
set_output_delay {*}$mgmt_outside -min 0    $reg_outputs

# South: scan data, idle in this mode; the highest chain is on the management clock
set mgmt_chain    [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $mgmt_chain} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 2000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$mgmt_outside -max 2000 [get_ports "scan_in\[$mgmt_chain\]"]
set_input_delay  {*}$mgmt_outside -min 0    [get_ports "scan_in\[$mgmt_chain\]"]
set_output_delay {*}$mgmt_outside -max 2000 [get_ports "scan_out\[$mgmt_chain\]"]
set_output_delay {*}$mgmt_outside -min 0    [get_ports "scan_out\[$mgmt_chain\]"]
# Scan inputs carry nothing here: setup into the chains' first flops and the
# partitions' scan pins is checked in shift mode, where the tester drives them
set_false_path -setup -from [get_ports scan_in*]
# Scan outputs carry nothing here, though each chain's last flop drives one from
# its functional output; setup to them is checked in shift mode
set_false_path -setup -to [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Asynchronous assertion: each reset reaches the clear pins of its
# synchronizers in both domains, so its wire to them is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}] -to [all_registers]
# Released by the synchronizers, so no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}] -to [all_registers]

# ------------------------------------------------------------------------------
# Register port crossing
# ------------------------------------------------------------------------------
# Request toggle, address and write data are held until acknowledged and are
# read only after the toggle has passed its synchronizer: bounded to one core
# period between registers (ports keep their own budgets)
set core_registers [all_registers -clock [get_clocks clk]]
set mgmt_registers [all_registers -clock [get_clocks mgmt_clk]]
set_max_delay 1000 -ignore_clock_latency -from $mgmt_registers -to $core_registers
# Acknowledge toggle and read data are held in the same way on the way back
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $mgmt_registers
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from $mgmt_registers -to $core_registers
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from $core_registers -to $mgmt_registers
