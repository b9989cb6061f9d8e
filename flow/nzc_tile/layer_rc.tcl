source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. With M5's values (19 ohm/um) the
# estimated tree is still about 35 ps slower at TT than the extracted one.
set_wire_rc -clock -layer M5
