# ==============================================================================
# bank_ports.tcl: port-only model of the bank for the top's synthesis
# ==============================================================================

# The top keeps the bank as a black box. Its ports are taken from the bank's
# own RTL, which is read whole and then emptied, so that no generate names of
# the bank's body reach the top's netlist as cell parameters.
yosys -import

read_liberty -lib {*}$::env(PORTS_LIBS)
read_slang --top atc_bank {*}$::env(PORTS_FILES)
hierarchy -top atc_bank
blackbox atc_bank
select =atc_bank
write_verilog -blackboxes -selected -noattr $::env(PORTS_OUT)
