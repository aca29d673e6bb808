# ============================================================================
# set_rc.tcl : wire values for estimates, clocks on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
