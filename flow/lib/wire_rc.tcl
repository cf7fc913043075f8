source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M4 to M6, mostly M5, while the platform estimates
# them at 51 ohm/um. M5 has 19.
set_wire_rc -clock -layer M5
