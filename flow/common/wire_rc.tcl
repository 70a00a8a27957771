source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree is routed from M4 upwards and mostly on M5
# (19 ohm/um), so the stock value overstates insertion delay.
set_wire_rc -clock -layer M5
