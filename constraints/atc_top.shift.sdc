# ==============================================================================
# atc_top.shift.sdc: top level, scan shift mode
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk mgmt_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk mgmt_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan enable high: every chain shifts
set_case_analysis 1 [get_ports scan_en]
# Test mode high: clock gates open and resets bypass the synchronizers
set_case_analysis 1 [get_ports test_mode]
# Core reset held inactive by the tester while the chains shift
set_case_analysis 1 [get_ports rst_n]
# Management reset held inactive by the tester while the chains shift
set_case_analysis 1 [get_ports mgmt_rst_n]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set west_outputs [get_ports {xreq_valid* xreq_data* atsreq_valid* atsreq_data* atscpl_credit*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 6 $west_outputs

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Tester budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# Core clock: data ports and every chain but the highest
set mgmt_chain   [expr {[llength [get_ports scan_in*]] - 1}]
set core_inputs  [get_ports {lkup_valid* lkup_data* xreq_ready* atsreq_np_credit* atsreq_p_credit* atscpl_valid* atscpl_data*}]
set core_outputs [get_ports {lkup_ready* xreq_valid* xreq_data* atsreq_valid* atsreq_data* atscpl_credit*}]
for {set chain 0} {$chain < $mgmt_chain} {incr chain} {
    lappend core_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# Management clock: register port and the highest chain
set mgmt_inputs  [get_ports [list reg_req reg_write reg_addr* reg_wdata* "scan_in\[$mgmt_chain\]"]]
set mgmt_outputs [get_ports [list reg_ack reg_rdata* "scan_out\[$mgmt_chain\]"]]
set_input_delay  {*}$mgmt_outside -max 2000 $mgmt_inputs
set_input_delay  {*}$mgmt_outside -min 0    $mgmt_inputs
set_output_delay {*}$mgmt_outside -max 2000 $mgmt_outputs
set_output_delay {*}$mgmt_outside -min 0    $mgmt_outputs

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
