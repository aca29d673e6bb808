# ============================================================================
# floorplan.tcl : tile outline, frozen at RTL freeze
# ============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set margin     0.540
set utilization 0.52
set aspect      2.5

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# ----------------------------------------------------------------------------
# Area of the netlist
# ----------------------------------------------------------------------------
# Flops are counted at the area of their scan twin, which replaces them after
# the floorplan.
set db          [ord::get_db]
set cell_area   0.0
set macro_area  0.0
set flop_count  0
set cell_count  0
set bank_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        set bank_width [expr {double([$master getWidth]) / $dbu}]
        incr bank_count
        continue
    }
    incr cell_count
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# ----------------------------------------------------------------------------
# Outline at the target utilization
# ----------------------------------------------------------------------------
# Taps sit every 25 um in each row, plus one at each row end.
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_R]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set height [expr {sqrt($core_area / $aspect)}]
    set width  [expr {$aspect * $height}]
    set taps   [expr {int($height / $row_height) * (int($width / 25.0) + 2)}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set height [expr {sqrt($core_area / $aspect)}]
set width  [expr {$aspect * $height}]

# The bank row (facing pairs with 10 um pin channels, backs 2 um apart) must
# leave at least 20 um at the east end for the read-out and halo logic.
set channel   10.0
set back_gap  2.0
set row_width [expr {$bank_count * $bank_width + $bank_count / 2 * $channel
                     + ($bank_count / 2 - 1) * $back_gap}]
if {$width < $row_width + 20.0} {
    set width  [expr {$row_width + 20.0}]
    set height [expr {$core_area / $width}]
}
set derived_width  [expr {ceil($width / $site_width) * $site_width}]
set derived_height [expr {ceil($height / $row_height) * $row_height}]

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------
# The outline was derived as above from the netlist at RTL freeze and is held
# since, because one GDS serves all four placements and the top is drawn
# around it. A later netlist only reports the outline that it would derive.
set core_width  257.526
set core_height 103.140
if {$derived_width > $core_width || $row_width + 20.0 > $core_width} {
    error "the netlist needs a core of $derived_width um, wider than the frozen $core_width um"
}
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# ----------------------------------------------------------------------------
# Record of the derivation
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "%-22s %12d"   "cells"               $cell_count]
puts $report [format "%-22s %12d"   "flops"               $flop_count]
puts $report [format "%-22s %12.1f" "cell area um2"       $cell_area]
puts $report [format "%-22s %12.1f" "macro area um2"      $macro_area]
puts $report [format "%-22s %12.1f" "tap area um2"        [expr {$taps * $tap_area}]]
puts $report [format "%-22s %12.2f" "utilization"         $utilization]
puts $report [format "%-22s %12.3f" "derived width um"    $derived_width]
puts $report [format "%-22s %12.3f" "derived height um"   $derived_height]
puts $report [format "%-22s %12.3f" "frozen utilization"  \
                  [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]
puts $report [format "%-22s %12.3f" "bank row width um"   $row_width]
puts $report [format "%-22s %12.1f" "core area um2"       [expr {$core_width * $core_height}]]
puts $report [format "%-22s %12.3f" "core width um"       $core_width]
puts $report [format "%-22s %12.3f" "core height um"      $core_height]
puts $report [format "%-22s %12.3f" "die width um"        $die_width]
puts $report [format "%-22s %12.3f" "die height um"       $die_height]
close $report
puts "Tile outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
