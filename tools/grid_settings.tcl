# ============================================================================
# grid_settings.tcl : router power-grid options for the drop checks
# ============================================================================

# The router can feed a block's grid at its own supply pins, as the block's
# sign-off does. OpenROAD's analyze_power_grid needs a source file instead.
proc solve_fed_at_pins {net voltage_file} {
  analyze_power_grid -net $net -fed_at_ports -voltage_file $voltage_file
}
