source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated as M5 (19 ohm/um), where the platform takes
# 51 ohm/um for every clock net.
set_wire_rc -clock -layer M5
