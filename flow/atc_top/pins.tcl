# ==============================================================================
# pins.tcl: top-level port pins by edge
# ==============================================================================

# Lookups enter on the east edge, close to the spine's east end where the
# ingress sits. The link controllers' ports spread over the whole west edge and
# reach the spine over the westmost partitions on M6, which the top owns. The
# register port, clocks, resets and scan sit on the south edge on M7.
set die [[ord::get_db_block] getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set spine_low  [expr {0.30 * $die_height}]
set spine_high [expr {0.70 * $die_height}]

# ------------------------------------------------------------------------------
# East: lookups
# ------------------------------------------------------------------------------
set_io_pin_constraint -region "right:$spine_low-$spine_high" -pin_names [get_ports lkup_*]

# ------------------------------------------------------------------------------
# West: translated requests and ATS channels
# ------------------------------------------------------------------------------
set_io_pin_constraint -region left:* -pin_names [get_ports {xreq_* atsreq_* atscpl_*}]

# ------------------------------------------------------------------------------
# South: register port, clocks, resets and scan
# ------------------------------------------------------------------------------
set_io_pin_constraint -region "bottom:[expr {0.35 * $die_width}]-[expr {0.65 * $die_width}]" \
    -pin_names [get_ports {reg_* mgmt_clk mgmt_rst_n clk rst_n scan_* test_mode}]

place_pins -hor_layers M6 -ver_layers M7 -min_distance 4 -min_distance_in_tracks
