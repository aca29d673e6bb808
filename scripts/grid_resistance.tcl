# ============================================================================
# grid_resistance.tcl : supply grid layer resistances from the platform
# ============================================================================

# The technology LEF gives none. Sheet resistances follow from the platform's
# resistance per micron at each layer's least width, vias take theirs per
# cut, and M8 and M9 have the sheet resistance of M7, as in the kit. The
# values are left in the dict sheet.
set tech [ord::get_db_tech]
set dbu  [$tech getDbUnitsPerMicron]
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $channel]
close $channel

set sheet {}
foreach {- layer ohms} [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+)} $text] {
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  dict set sheet $layer [expr {$ohms * 1e3 * $width}]
}
foreach {- layer ohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $text] {
  dict set sheet $layer [expr {$ohms * 1e3}]
}
foreach layer {M8 M9} {
  dict set sheet $layer [dict get $sheet M7]
}

foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  if {![dict exists $sheet $layer]} {
    error "no resistance for $layer in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  [$tech findLayer $layer] setResistance [dict get $sheet $layer]
}
