# ============================================================================
# pins.tcl : tile pins on the two edges at the interior corner
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set corner_clearance 2.0

# ----------------------------------------------------------------------------
# Interface groups
# ----------------------------------------------------------------------------
# Each edge lists its groups from the interior corner (north-east in R0)
# outward. Control, restriction and prolongation face the top area at the
# corner, the load port runs toward the density pins at the west end of the
# NW-SW channel, and the read-out port toward the phase pins at the south end
# of the SW-SE channel.
set north_groups {
    control     {clk rst_n tile_id* sq_* cf_* scan_*}
    restriction {rs_*}
    prolongation {pr_*}
    halo_y      {hy_*}
    load        {ld_*}
}
set east_groups {
    halo_x      {hx_*}
    readout     {po_*}
}

proc group_pins {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Regions along each edge
# ----------------------------------------------------------------------------
# Each group takes a share of the edge in proportion to its pin count.
proc constrain_edge {edge groups edge_length clearance} {
    set total 0
    foreach {name patterns} $groups {
        set pins($name) [group_pins $patterns]
        if {![llength $pins($name)]} { error "pin group $name matches no port" }
        incr total [llength $pins($name)]
    }
    set pitch [expr {($edge_length - 2 * $clearance) / $total}]
    set from  [expr {$edge_length - $clearance}]
    set placed {}
    foreach {name patterns} $groups {
        set to [expr {$from - [llength $pins($name)] * $pitch}]
        set_io_pin_constraint -pin_names $pins($name) \
            -region [format "%s:%.3f-%.3f" $edge $to $from]
        puts [format "%-6s %-13s %4d pins %9.3f to %9.3f um" \
                  $edge $name [llength $pins($name)] $to $from]
        set from $to
        lappend placed {*}$pins($name)
    }
    return $placed
}

set placed [constrain_edge top   $north_groups $die_width  $corner_clearance]
lappend placed {*}[constrain_edge right $east_groups $die_height $corner_clearance]

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "ports in no pin group: $missing" }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $corner_clearance \
    -exclude left:* -exclude bottom:*
