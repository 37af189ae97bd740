# ==============================================================================
# layer_rc.tcl: resistance of the top's supply layers
# ==============================================================================

# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
