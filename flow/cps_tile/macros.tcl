# ============================================================================
# macros.tcl : bank row along the outer long edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Banks by query
# ----------------------------------------------------------------------------
# The instance names sort in bank order, so neighbours in the list share a
# pin channel.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
    error "expected 8 banks of fakeram_256x64, found [llength $banks]"
}

# ----------------------------------------------------------------------------
# Facing pairs
# ----------------------------------------------------------------------------
# The bank pins sit on its west edge in R0. The first bank of a pair is
# mirrored (MY), so both pin edges face the channel between them. Pairs stand
# back to back, two microns apart.
set master       [[$block findInst [lindex $banks 0]] getMaster]
set bank_width   [expr {double([$master getWidth]) / $dbu}]
set channel      10.0
set back_gap     2.0
set pair_pitch   [expr {2 * $bank_width + $channel + $back_gap}]

foreach {left right} $banks pair {0 1 2 3} {
    set x [expr {$core_left + $pair * $pair_pitch}]
    place_macro -macro_name $left  -location [list $x $core_bottom] -orientation MY
    set x [expr {$x + $bank_width + $channel}]
    place_macro -macro_name $right -location [list $x $core_bottom] -orientation R0
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------
# Each pair's 278 bank wires leave its channel northward and turn along the
# rows just above the bank tops, where global routing overflowed at 60% cell
# density (run 006). A partial blockage holds the mouth to 40% during global
# placement and is removed afterwards, because the legalizer refuses the taps
# beneath it.
set bank_height [expr {double([$master getHeight]) / $dbu}]
set mouth_y     [expr {$core_bottom + $bank_height}]
foreach pair {0 1 2 3} {
    set channel_x [expr {$core_left + $pair * $pair_pitch + $bank_width}]
    create_blockage -region [list [expr {$channel_x - 5.0}] $mouth_y \
                                 [expr {$channel_x + $channel + 5.0}] [expr {$mouth_y + 12.0}]] \
        -max_density 40
}

foreach name $banks {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    puts [format "%-40s %-3s %9.3f %9.3f" $name [$inst getOrient] \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
