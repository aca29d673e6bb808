# ============================================================================
# report_place.tcl : placed top exports, timing and legality
# ============================================================================

set results  $::env(TOP_RESULTS)
set out      $::env(TOP_OUT)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

read_db $results/3_place.odb
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(TILE_VIEWS)/cps_tile_slow.lib

# ----------------------------------------------------------------------------
# Exports
# ----------------------------------------------------------------------------
write_def $out/cps_top_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} \
  $out/cps_top_place.v

# ----------------------------------------------------------------------------
# Functional timing at SS, placement parasitics
# ----------------------------------------------------------------------------
read_sdc constraints/cps_top.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1                    > $out/summary.txt
report_tns -digits 1                                 >> $out/summary.txt
report_worst_slack -min -digits 1                    >> $out/summary.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -sort_by_slack -format end                                        > $out/timing_ends.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout cap slew} -digits 1                > $out/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] regions.tcl]
set report [open $out/regions.txt w]
report_regions $regions $report
close $report

# ----------------------------------------------------------------------------
# Register positions by unit
# ----------------------------------------------------------------------------
# Gates carry generated names, so units are told by their registers. The
# centre and the box that holds 90% of a unit's registers show where the
# placer put it.
set positions [dict create]
set unit_dbu  [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string first . $name] <= 0 || [[$inst getMaster] isBlock]} {
    continue
  }
  set parts [split $name .]
  set unit [lindex $parts 0]
  if {$unit eq "u_coarse" && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] .]
  }
  set box [$inst getBBox]
  dict lappend positions $unit [list [expr {double([$box xCenter]) / $unit_dbu}] \
                                    [expr {double([$box yCenter]) / $unit_dbu}]]
}
set report [open $out/units.txt w]
puts $report [format "%-26s %6s %7s %7s %15s %15s" unit flops x y x_5_95 y_5_95]
foreach unit [lsort [dict keys $positions]] {
  set points [dict get $positions $unit]
  set count  [llength $points]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set low  [expr {int(0.05 * $count)}]
  set high [expr {min($count - 1, int(0.95 * $count))}]
  puts $report [format "%-26s %6d %7.1f %7.1f %7.1f-%-7.1f %7.1f-%-7.1f" $unit $count \
    [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}
close $report

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------
set faults {}

if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  lappend faults "unconstrained endpoints or unclocked registers"
}

if {[catch {check_placement -verbose -report_file_name $out/placement.txt} message]} {
  lappend faults "illegal placement: $message"
}

# Macros fixed, inside the L, apart
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_box [list [expr {round($::top_margin * $dbu)}] [expr {round($::top_margin * $dbu)}] \
                   [expr {round(($::die_w - $::top_margin) * $dbu)}] \
                   [expr {round(($::die_h - $::top_margin) * $dbu)}]]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  lassign $core_box llx lly urx ury
  if {[$box xMin] < $llx || [$box yMin] < $lly || [$box xMax] > $urx || [$box yMax] > $ury} {
    lappend faults "macro [$inst getName] leaves the core"
  }
  if {[$box xMax] > round($::notch_x * $dbu) && [$box yMax] > round($::notch_y * $dbu)} {
    lappend faults "macro [$inst getName] reaches into the notch"
  }
  foreach {name other} $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and $name overlap"
    }
  }
  lappend boxes [$inst getName] $box
}

# Standard cells out of the notch
set notch_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > round($::notch_x * $dbu) && [$box yMax] > round($::notch_y * $dbu)} {
    incr notch_cells
  }
}
if {$notch_cells} {
  lappend faults "$notch_cells instances reach into the notch"
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend faults "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.txt} message]} {
    lappend faults "supply net $net: $message"
  }
}

set summary [open $out/checks.txt w]
foreach fault $faults {
  puts $summary $fault
}
close $summary
if {[llength $faults]} {
  puts "Flow checks failed:"
  foreach fault $faults {
    puts "  $fault"
  }
  exit 1
}
puts "Flow checks passed"
