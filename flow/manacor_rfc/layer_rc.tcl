# ============================================================================
# layer_rc.tcl  Resistance of the power-only layers M8 and M9
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). Resistance from the kit's extraction rules,
# capacitance as M7's, since no signal runs there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
