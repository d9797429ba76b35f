# ---------------------------------------------------------------------------
# rc.tcl  Wire parasitics for placement-stage estimates
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis. Take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Clock nets run on M5 and above, far below the platform's clock estimate.
set_wire_rc -clock -layer M5
