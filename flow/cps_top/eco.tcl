# ============================================================================
# eco.tcl : last timing and slew repair on the routed top
# ============================================================================

# The stage reads the routed database, times it on its own extraction as
# sign-off does, and repairs only what still fails. With nothing to repair
# it writes the database unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_pre_eco.odb 5_route.sdc

unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_touch [get_cells -quiet {input* output*}]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]

# ----------------------------------------------------------------------------
# Chain outputs of the tiles
# ----------------------------------------------------------------------------
# The paths from the tiles' scan_out pins to the top's scan_out ports are
# waived for setup in functional mode, so no repair sees them. Shift mode
# gives them 860 ps of the budget split, and the one from u_tile_ne crosses
# about 700 um and took 875 ps in flat timing (run 205). The buffers on these
# paths take the SLVT flavor of their own cell, which keeps footprint and
# wiring.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]]} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net   [lindex $nets 0]
      set nets  [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set buffer [$load getInst]
        set name   [[$buffer getMaster] getName]
        if {![$load isInputSignal] || ![regexp {^(BUF\S+)_ASAP7_75t_(R|L|SL)$} $name -> cell flavor]} {
          continue
        }
        # The ports' own buffers are kept as placed (dont_touch).
        if {$flavor ne "SL" && ![$buffer isDoNotTouch]} {
          $buffer swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
          incr swapped
        }
        foreach output [$buffer getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
puts $report "chain-output buffers of the tiles swapped to SLVT: $swapped"

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X

proc extract_and_time {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
  # The port delays count from the register nearest the mean clock arrival,
  # which is chosen again on the first extraction, as sign-off chooses it.
  # Chosen with no wires, it came 10 ps late, and the stage read ph_ready to
  # u_phase.fill[2] 9.5 ps under sign-off and acted on it (run 131).
  if {![info exists ::eco_constraints_read]} {
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC_FILE)
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    set_propagated_clock [all_clocks]
    set ::eco_constraints_read 1
  }
  return [dict create \
    setup [sta::worst_slack -max -corner slow] \
    hold  [sta::worst_slack -min -corner fast] \
    slew  [sta::max_slew_violation_count] \
    cap   [sta::max_capacitance_violation_count]]
}

proc report_figures {channel label figures} {
  puts $channel [format "%-7s setup %7.1f ps (SS)  hold %7.1f ps (FF)  slew violations %d  capacitance violations %d" \
    $label [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] [dict get $figures cap]]
}

set before [extract_and_time 5_4_eco_before]
report_figures $report before $before
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_electrical_before.txt

set repair_setup [expr {[dict get $before setup] < $setup_margin}]
set repair_hold  [expr {[dict get $before hold] < $hold_margin}]
set repair_slew  [expr {[dict get $before slew] + [dict get $before cap] > 0}]

# Paths to the top's outputs keep a wider setup margin. Flat timing counts
# their output delays from the mean clock arrival over all registers, the
# tiles' too, which came 21 ps earlier than the top's own mean, with 4 ps
# less common path: ph_valid met by 24.4 ps here and by -0.04 ps there
# (run 131).
# The tiles' inputs are counted the same way from the tile's own mean, and
# flat timing read ld_data[28] into u_tile_se 23 ps under this stage's
# reading on the budget view (+18.1 ps here, 5.1 ps over the top's side of
# its budget there, run 207), so their paths keep the same margin.
proc tile_inputs {} {
  set found {}
  foreach tile_pin [get_pins -of_objects [get_cells -filter "ref_name == cps_tile"] -filter "direction == input"] {
    if {[get_name $tile_pin] ni {clk ring_clk}} {
      lappend found $tile_pin
    }
  }
  return $found
}
proc port_paths {} {
  return [find_timing_paths -path_delay max -corner slow -to [concat [all_outputs] [tile_inputs]] \
            -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(ECO_PORT_SETUP_MARGIN)]
}
proc floor_paths {} {
  return [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_FLOOR)]
}
set port_count  [llength [port_paths]]
set floor_count [llength [floor_paths]]
set repair_paths [expr {$port_count + $floor_count > 0}]
puts $report "output port and tile input paths under $::env(ECO_PORT_SETUP_MARGIN) ps: $port_count"
puts $report "paths under $::env(ECO_SETUP_FLOOR) ps: $floor_count"

# Tile inputs whose edge is slower than ECO_TILE_INPUT_SLEW at SS
proc slow_tile_inputs {} {
  set found {}
  foreach tile_pin [tile_inputs] {
    if {[get_property $tile_pin slew_max] > $::env(ECO_TILE_INPUT_SLEW)} {
      lappend found $tile_pin
    }
  }
  return $found
}
set repair_inputs [expr {[llength [slow_tile_inputs]] > 0}]
puts $report "tile inputs slower than $::env(ECO_TILE_INPUT_SLEW) ps: [llength [slow_tile_inputs]]"

if {!$repair_setup && !$repair_hold && !$repair_slew && !$repair_paths && !$repair_inputs} {
  puts $report "nothing to repair: the routed database is written unchanged"
  close $report
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair settings of the router in use, kept with the tools
if {[info exists ::env(ROUTER_REPAIR_SETTINGS)]} {
  source $::env(ROUTER_REPAIR_SETTINGS)
}

# Slew is mended by sizing the drivers that miss, not by the design repair,
# which would also buffer thousands of nets over the tiles (run 112).
remove_fillers
global_route -start_incremental

# Each pin that misses its slew or load limit has its net's driver replaced
# by the next larger cell of the same function and threshold voltage.
proc larger_cell {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^(.+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $name -> base suffix]} {
    return ""
  }
  set area [get_property $lib_cell area]
  set best ""
  set best_area 1e9
  foreach candidate [get_lib_cells -quiet */${base}x*${suffix}] {
    set candidate_name [get_name $candidate]
    if {![regexp "^${base}x\[0-9\]+f?${suffix}\$" $candidate_name]} {
      continue
    }
    set candidate_area [get_property $candidate area]
    if {$candidate_area > $area && $candidate_area < $best_area} {
      set best $candidate_name
      set best_area $candidate_area
    }
  }
  return $best
}

proc violating_pins {file} {
  set pins {}
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

if {$repair_slew} {
  set resized {}
  foreach pin_name [violating_pins $::env(REPORTS_DIR)/5_4_eco_electrical_before.txt] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set inst_name [get_name $inst]
      if {$inst_name in $resized || [[[ord::get_db_block] findInst $inst_name] isDoNotTouch]} {
        continue
      }
      set cell [larger_cell [get_lib_cells -of_objects $inst]]
      if {$cell ne ""} {
        replace_cell $inst_name $cell
        lappend resized $inst_name
        puts $report "resized $inst_name to $cell for $pin_name"
      }
    }
  }
}

# Nets into the tiles' inputs have no slew limit of their own. A 142 ps edge
# at u_tile_nw's rs_ready, from a BUFx3 over a long wire, cost 43 ps in the
# tile's input buffer and left that port 10.8 ps over its inside budget in
# flat timing (run 207). The driver of each net whose slew at a tile input
# exceeds ECO_TILE_INPUT_SLEW at SS takes the next larger cell, up to three
# times.
set sharpened 0
foreach tile_pin [slow_tile_inputs] {
  for {set step 0} {$step < 3} {incr step} {
    set slew [get_property $tile_pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_TILE_INPUT_SLEW)} {
      break
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $tile_pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set inst_name [get_name [get_cells -of_objects $driver]]
    if {[[[ord::get_db_block] findInst $inst_name] isDoNotTouch]} {
      break
    }
    set cell [larger_cell [get_lib_cells -of_objects [get_cells $inst_name]]]
    if {$cell eq ""} {
      break
    }
    replace_cell $inst_name $cell
    incr sharpened
    puts $report [format "tile input %s: %.1f ps, %s to %s" [get_full_name $tile_pin] $slew $inst_name $cell]
  }
}
puts $report "drivers of tile inputs sized up for slew: $sharpened"

if {$repair_setup || $repair_slew} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Setup left on the output port paths under their margin, and on any path
# under the floor, is taken up cell by cell from the endpoint back: the next
# faster flavor, SLVT at most, or else the next larger cell of the same
# function and flavor. A change is kept only where the endpoint gains and the
# hold slack through the cell stays at the hold margin. The repair above
# stops where a step costs more area than it gains, and left u_phase.fill[2]
# at +0.5 ps (run 131).
proc faster_flavor {name} {
  if {[regexp {^(.+)_ASAP7_75t_R$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.+)_ASAP7_75t_L$} $name -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

proc speed_path {path_end target hold_margin report} {
  set endpoint [get_property $path_end endpoint]
  set drivers {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
      lappend drivers [get_full_name $pin]
    }
  }
  set changed 0
  foreach driver [lreverse $drivers] {
    if {[get_property $endpoint slack_max] >= $target} {
      break
    }
    set pin  [get_pins $driver]
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[[[ord::get_db_block] findInst $inst] isDoNotTouch]} {
      continue
    }
    set lib_cell [get_lib_cells -of_objects [get_cells $inst]]
    set cell [get_name $lib_cell]
    foreach candidate [list [faster_flavor $cell] [larger_cell $lib_cell]] {
      if {$candidate eq ""} {
        continue
      }
      set slack [get_property $endpoint slack_max]
      replace_cell $inst $candidate
      if {[get_property $endpoint slack_max] <= $slack + 0.1 || [get_property $pin slack_min] < $hold_margin} {
        replace_cell $inst $cell
        continue
      }
      incr changed
      puts $report "setup: $inst $cell to $candidate for [get_full_name $endpoint]"
      break
    }
  }
  return $changed
}

# Each endpoint's worst path is found again once the one before has changed.
proc endpoint_names {path_ends} {
  return [lmap path_end $path_ends { get_full_name [get_property $path_end endpoint] }]
}
proc endpoint_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

set sped 0
foreach {paths target} [list port_paths $::env(ECO_PORT_SETUP_MARGIN) floor_paths $::env(ECO_SETUP_FLOOR)] {
  foreach name [endpoint_names [$paths]] {
    set path_end [lindex [find_timing_paths -path_delay max -corner slow -to [endpoint_object $name]] 0]
    incr sped [speed_path $path_end $target $hold_margin $report]
  }
}
puts $report "cells made faster for setup: $sped"

# Hold that the repair leaves within its margin (RSZ-0064) is taken up by
# slower flavors of the cells on the worst path, SLVT to LVT to RVT, one cell
# at a time, each kept only while the endpoint's setup slack stays above
# 5 ps. The flavors share a footprint, so nothing moves.
proc slower_flavor {name} {
  if {[regexp {^(.+)_ASAP7_75t_SL$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.+)_ASAP7_75t_L$} $name -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

set slowed 0
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $hold_margin] {
  set endpoint [get_property $path_end endpoint]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst   [get_full_name [get_cells -of_objects $pin]]
    set cell   [get_name [get_lib_cells -of_objects [get_cells $inst]]]
    set slower [slower_flavor $cell]
    if {$slower eq "" || [[[ord::get_db_block] findInst $inst] isDoNotTouch]} {
      continue
    }
    replace_cell $inst $slower
    if {[get_property $endpoint slack_max] < 5.0} {
      replace_cell $inst $cell
      continue
    }
    incr slowed
    puts $report "hold: $inst $cell to $slower for [get_full_name $endpoint]"
    if {[get_property $endpoint slack_min] >= $hold_margin} {
      break
    }
  }
}
puts $report "cells slowed for hold: $slowed"

# Hold that slower flavors leave within the margin takes a delay buffer ahead
# of a load pin of the worst hold path, nearest the endpoint first, kept only
# while every path through the new buffer has over 5 ps of setup. In run 205
# the path from the ph_ready port to u_phase.fill[3] met hold by 3.4 ps here,
# after three cells were slowed, and missed it by 0.6 ps in flat timing,
# whose reference at the top's ports comes 4 ps earlier. Its worst setup path
# enters the last adder of the same register by another pin, so a buffer on
# the hold path's own pin leaves that path as it was.
set delayed 0
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $hold_margin] {
  set endpoint [get_property $path_end endpoint]
  set loads {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "input"} {
      lappend loads [get_full_name $pin]
    }
  }
  foreach load [lreverse $loads] {
    if {[get_property $endpoint slack_min] >= $hold_margin} {
      break
    }
    set inst [get_full_name [get_cells -of_objects [get_pins $load]]]
    if {[[[ord::get_db_block] findInst $inst] isDoNotTouch]} {
      continue
    }
    set index $delayed
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load \
        -buffer_name hold_eco_$index -net_name hold_eco_net_$index
    set buffer [lindex [get_cells -quiet hold_eco_${index}*] 0]
    if {$buffer eq ""} {
      puts $report "hold: no buffer could be put ahead of $load"
      continue
    }
    set buffer [get_full_name $buffer]
    set worst [get_property [get_pins $buffer/Y] slack_max]
    if {$worst eq "" || $worst < 5.0} {
      remove_buffers $buffer
      continue
    }
    incr delayed
    puts $report [format "hold: %s ahead of %s for %s, setup through it %.1f ps" \
                    $buffer $load [get_full_name $endpoint] $worst]
  }
}
puts $report "delay buffers for hold: $delayed"

detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)

set after [extract_and_time 5_4_eco_after]
report_figures $report after $after
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_electrical_after.txt
close $report

orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
