# ==============================================================================
# pins.tcl: bank pins on the north edge, grouped by interface
# ==============================================================================

# Every pin faces the spine. Fills and responses travel west and requests and
# credits east, so each group sits on the side of the edge it leaves by.
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set west   "top:[expr {0.02 * $die_width}]-[expr {0.44 * $die_width}]"
set middle "top:[expr {0.45 * $die_width}]-[expr {0.55 * $die_width}]"
set east   "top:[expr {0.56 * $die_width}]-[expr {0.98 * $die_width}]"

# ------------------------------------------------------------------------------
# West: fills in, responses out
# ------------------------------------------------------------------------------
set_io_pin_constraint -region $west -pin_names [get_ports {fil_* rsp_*}]

# ------------------------------------------------------------------------------
# Middle: clock, reset, scan and error events
# ------------------------------------------------------------------------------
set_io_pin_constraint -region $middle \
    -pin_names [get_ports {clk rst_n scan_* test_mode evt_*}]

# ------------------------------------------------------------------------------
# East: requests in, credits out
# ------------------------------------------------------------------------------
set_io_pin_constraint -region $east -pin_names [get_ports {req_* crd_*}]

place_pins -hor_layers M4 -ver_layers M5 \
    -min_distance 4 -min_distance_in_tracks
