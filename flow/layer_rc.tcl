# =============================================================================
# layer_rc.tcl  Wire parasitics for placement-stage estimates
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree is routed mostly on M5 (19 ohm/um), not at the platform's
# blended 51 ohm/um, so its estimate uses M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). Values from the platform's extraction rules, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
