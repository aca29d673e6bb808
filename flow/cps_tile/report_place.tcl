# ============================================================================
# report_place.tcl : placed tile exports, timing and legality
# ============================================================================

set results  $::env(TILE_RESULTS)
set out      $::env(TILE_OUT)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

read_db $results/3_place.odb
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Exports
# ----------------------------------------------------------------------------
write_def $out/cps_tile_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} \
    $out/cps_tile_place.v

# ----------------------------------------------------------------------------
# Cell count and threshold voltage share
# ----------------------------------------------------------------------------
# Taps are physical only and stay out of both counts.
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $out/cells.txt w]
puts $report [format "%-12s %10d" cells $cells]
puts $report [format "%-12s %10.1f" "area um2" $cell_area]
foreach flavor {R L SL} {
    puts $report [format "%-12s %10d %6.1f%%" $flavor [dict get $counts $flavor] \
                      [expr {100.0 * [dict get $counts $flavor] / $cells}]]
}
close $report

# ----------------------------------------------------------------------------
# Functional timing at SS, placement parasitics
# ----------------------------------------------------------------------------
read_sdc constraints/cps_tile.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1                      > $out/timing_summary.txt
report_tns -digits 1                                   >> $out/timing_summary.txt
report_worst_slack -min -digits 1                      >> $out/timing_summary.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -format end                                        > $out/timing_ends.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1                > $out/timing_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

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

if {100.0 * [dict get $counts SL] / $cells > 32.0} {
    lappend faults "SLVT share over 32% of cells"
}

# Banks: placed, fixed, inside the core, no overlap
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] leaves the core"
    }
    foreach {name other} $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend faults "macros [$inst getName] and $name overlap"
        }
    }
    lappend boxes [$inst getName] $box
}

# Supplies: every supply pin on a net, and each net one connected grid
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} { lappend faults "$open_supplies supply pins unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out/grid_$net.txt} message]} {
        lappend faults "supply net $net: $message"
    }
}

set summary [open $out/checks.txt w]
foreach fault $faults { puts $summary $fault }
close $summary
if {[llength $faults]} {
    puts "Flow checks failed:"
    foreach fault $faults { puts "  $fault" }
    exit 1
}
puts "Flow checks passed"
