# Layer and wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires run on M5 and above, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
