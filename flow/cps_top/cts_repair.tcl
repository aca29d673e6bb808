# ============================================================================
# cts_repair.tcl : SRAM clocks, port delays on the built tree, repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each SRAM takes the leaf net of its former clock's tree whose driver lies
# nearest its clock pin, so that it is clocked with the registers that drive
# and read it. Leaves that reach a tile are left out.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set registers -1
        break
      }
      if {[string match BUF* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    }
  }
  return 1e12
}

foreach pin $::sram_clock_pins {
  lassign $pin inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  set box   [$iterm getBBox]
  set best  ""
  set best_distance 1e12
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    set distance [driver_distance $leaf [$box xCenter] [$box yCenter]]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $net_name for $inst_name"
  }
  $iterm connect $best
  puts [format "%-36s on %-24s %6.1f um from its driver" $inst_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again. scan_en is
# freed again so that shift paths keep their hold repair. Its own setup is
# left to the shift mode's 10 ns, because its tree to 15,000 scan flops does
# not fit in 500 ps and held up the whole repair (14,856 failing ends).
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The port buffers stay, because sign-off asks for a buffer at every port
# that switches, and the repair took out three of them (run 110).
set_dont_touch [get_cells -quiet {input* output*}]

# Repair settings of the router in use, kept with the tools
if {[info exists ::env(ROUTER_REPAIR_SETTINGS)]} {
  source $::env(ROUTER_REPAIR_SETTINGS)
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_latency -digits 1 > $::env(REPORTS_DIR)/4_clock_latency.txt
report_clock_skew -digits 1    > $::env(REPORTS_DIR)/4_clock_skew.txt
