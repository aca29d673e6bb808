# ============================================================================
# extract.tcl : parasitics of one routed level from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
set design   $::env(EXTRACT_DESIGN)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach lef $::env(EXTRACT_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
if {[[ord::get_db_block] getName] ne $design} {
  error "DEF holds [[ord::get_db_block] getName], not $design"
}

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------
# The technology LEF gives no cut resistance, and the extraction would take
# every via as a short. The kit's setRC.tcl states it in kohm, and the
# sign-off command's extraction takes the same figures.
set channel [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {!$cuts} {
  error "no via resistance in $platform/setRC.tcl"
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "cut %-4s %8.3f ohm" [$layer getName] [$layer getResistance]]
  }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 single
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_OUT)
