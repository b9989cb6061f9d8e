source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6, so
# its wires take M5's values (19 ohm/um).
set_wire_rc -clock -layer M5
