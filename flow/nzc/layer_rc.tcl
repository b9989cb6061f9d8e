source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, near three times M5, so clock nets
# take the M5 values for the tree and its repair.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021), so
# they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
