# WIRE PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock figure is that of a thin lower layer (51 ohm/um), but the
# tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
