source $::env(PLATFORM_DIR)/setRC.tcl

# clock wire estimate
# the tree is routed on M4 to M7, far below the platform's clock wire resistance
set_wire_rc -clock -layer M5
