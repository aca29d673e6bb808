# ============================================================================
# scan_stitch.tcl : four scan chains stitched by location
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains 4
set band   5.4

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# The pins are fixed at the floorplan, so the flow skips its own placement
# here. A quick wire-length placement gives the flops their rough places.
global_placement -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------
# A synchronizer's first stage may not end a chain, because the crossing
# check then sees a second path into it.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend flops [list $inst $x $y]
}
set flops [lsort -real -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each chain takes one slab of the tile from west to east and runs through it
# in bands from north to south, turning at each band edge.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set slab [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set ordered {}
    foreach flop $slab {
        set row [expr {-int(floor([lindex $flop 2] / $band))}]
        set x   [lindex $flop 1]
        lappend ordered [list [lindex $flop 0] $row [expr {$row % 2 ? -$x : $x}]]
    }
    set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]
    set members [lmap item $ordered { lindex $item 0 }]

    if {[string match *sync* [[lindex $members end] getName]]} {
        set last [lsearch -not -glob [lmap inst [lreverse $members] { $inst getName }] *sync*]
        set keep [lindex $members end-$last]
        set members [lreplace $members end-$last end-$last]
        lappend members $keep
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The scan output was tied low in the netlist. Its tie cell goes, and the
    # port takes the last flop's output.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        $bterm disconnect
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    $bterm connect $previous

    puts $report [format "chain %d %5d flops  first %s  last %s" $chain [llength $members] \
                      [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts [format "Scan chain %d: %d flops" $chain [llength $members]]
}
close $report
