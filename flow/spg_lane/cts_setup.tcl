# ============================================================================
# cts_setup.tcl : scan chains and clock wire estimate
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# The platform's clock wire estimate is 51 ohm/um, while the tree is routed
# on M4 and M5. M5's own values give the builder a truer insertion delay.
set_wire_rc -clock -layer M5
