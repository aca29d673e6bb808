# ============================================================================
# route_check.tcl : global route of the placed top, strip congestion
# ============================================================================

set results  $::env(TOP_RESULTS)
set out      $::env(TOP_OUT)
file mkdir $out

read_db $results/3_place.odb
source [file join [file dirname [info script]] geometry.tcl]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Layers and reserve are those of the flow's global routing. The route is
# allowed to end with overflow so that the map can be read.
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Congestion along the strip
# ----------------------------------------------------------------------------
# Each marker of the report is one congested gcell. They are counted in 40 um
# bins along the strip and in the other regions of the floorplan.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip_low  [expr {$::top_margin + $::tile_h}]
set bin_width  40.0
set bins [dict create]
set regions [dict create strip 0 top_area 0 band 0 channels 0 other 0]

set report [open $out/congestion.rpt r]
set text [read $report]
close $report
foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)} $text] {
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  if {$x >= $::notch_x && $y >= $strip_low && $y < $::notch_y} {
    dict incr regions strip
    dict incr bins [expr {int(($x - $::notch_x) / $bin_width)}]
  } elseif {$x >= [lindex $::top_area 0] && $x < $::notch_x && $y >= [lindex $::top_area 1]} {
    dict incr regions top_area
  } elseif {$y >= [lindex $::band_area 1]} {
    dict incr regions band
  } elseif {$y >= $strip_low || $x >= [lindex $::top_area 0]} {
    dict incr regions channels
  } else {
    dict incr regions other
  }
}

set summary [open $out/congestion.txt w]
puts $summary [format "%-10s %10s" region gcells]
dict for {name count} $regions {
  puts $summary [format "%-10s %10d" $name $count]
}
puts $summary ""
puts $summary [format "%-18s %10s" strip_x_um gcells]
set bin_count [expr {int(ceil(($::die_w - $::top_margin - $::notch_x) / $bin_width))}]
for {set bin 0} {$bin < $bin_count} {incr bin} {
  set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
  puts $summary [format "%7.1f-%-10.1f %10d" [expr {$::notch_x + $bin * $bin_width}] \
    [expr {min($::notch_x + ($bin + 1) * $bin_width, $::die_w - $::top_margin)}] $count]
}
close $summary
