# ============================================================================
# scan_stitch.tcl : top scan chains stitched by location
# ============================================================================

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core_chains 4
set ring_chain  4
set band        5.4

# ----------------------------------------------------------------------------
# Scan flops by clock and location
# ----------------------------------------------------------------------------
# Chains 0 to 3 hold the core clock's flops, chain 4 the ring clock's, so that
# no chain changes clock. Chains 5 to 20 belong to the tiles.
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
  lappend ring_flops [[sta::sta_to_db_inst $cell] getName]
}

set core {}
set ring {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[lsearch -exact $ring_flops [$inst getName]] >= 0} {
    lappend ring [list $inst $x $y]
  } else {
    lappend core [list $inst $x $y]
  }
}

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

# Orders a slab in bands from north to south, turning at each band edge, and
# moves a synchronizer's first stage off the end of the chain, where the
# crossing check would see a second path into it.
proc chain_order {flops band} {
  set ordered {}
  foreach flop $flops {
    set row [expr {-int(floor([lindex $flop 2] / $band))}]
    set x   [lindex $flop 1]
    lappend ordered [list [lindex $flop 0] $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]
  set members [lmap item $ordered {lindex $item 0}]
  if {[string match *sync* [[lindex $members end] getName]]} {
    set last [lsearch -not -glob [lmap inst [lreverse $members] {$inst getName}] *sync*]
    set keep [lindex $members end-$last]
    set members [lreplace $members end-$last end-$last]
    lappend members $keep
  }
  return $members
}

# Threads one chain from its scan input to its scan output. The output was
# tied low in the netlist. Synthesis merges every constant-0 load (tile_id
# bits, unused pr_data bits) onto that net, so the tie cell goes only when
# the port was its last load.
proc stitch {chain members} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads == 0 && ![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    } elseif {[$tied getName] eq [$bterm getName]} {
      $tied rename "scan_tie_low_$chain"
    }
  }
  $bterm connect $previous
  return [format "chain %2d %5d flops  first %s  last %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

set core [lsort -real -index 1 $core]
set per_chain [expr {int(ceil([llength $core] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set slab [lrange $core [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  puts $report [stitch $chain [chain_order $slab $band]]
}
puts $report [stitch $ring_chain [chain_order $ring $band]]

close $report
puts "Scan chains: [llength $core] core flops in $core_chains chains, [llength $ring] ring flops in one"
