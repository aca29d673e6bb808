# ============================================================================
# sdc_timing.tcl : hand-off views timed with one plain SDC
# ============================================================================

set design  $::env(TIMING_DESIGN)
set corner  $::env(TIMING_CORNER)
set out     $::env(TIMING_OUT)
file mkdir $out

# Every file that the session takes is named in the log, so that the make
# rule can prove that no file of the sign-off command was read.
proc note_file {path} {
  puts "reading [file normalize $path]"
}
rename source tcl_source
proc source {args} {
  note_file [lindex $args end]
  uplevel 1 [list tcl_source {*}$args]
}

# ----------------------------------------------------------------------------
# Libraries of this corner alone
# ----------------------------------------------------------------------------
foreach library $::env(TIMING_LIBS) {
  note_file $library
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Netlist, constraints and parasitics
# ----------------------------------------------------------------------------
# OpenROAD links a netlist only against abstracts, which carry no timing.
foreach lef $::env(TIMING_LEFS) {
  note_file $lef
  read_lef $lef
}
note_file $::env(TIMING_NETLIST)
read_verilog $::env(TIMING_NETLIST)
link_design $design

note_file $::env(TIMING_SDC)
read_sdc $::env(TIMING_SDC)
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    error "$command is defined after the SDC: it is not plain"
  }
}

note_file $::env(TIMING_SPEF)
read_spef $::env(TIMING_SPEF)

# ----------------------------------------------------------------------------
# Checks as in the sign-off command's sessions
# ----------------------------------------------------------------------------
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_parasitic_annotation
foreach {side word} {max setup min hold} {
  puts [format "worst %s %.4f ps" $word [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  report_checks -path_delay $side -group_path_count 5 -digits 4 > $out/${word}.rpt
}
