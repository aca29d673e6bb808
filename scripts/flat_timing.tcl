# ============================================================================
# flat_timing.tcl : both levels timed flat, tile ports against budget
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out
set tag ${mode}_$corner
set tiles {u_tile_nw u_tile_ne u_tile_sw u_tile_se}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
# One corner a session, so that every arrival, required time and slack read
# below belongs to it. Setup is judged at SS and hold at FF.
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach {group release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x256 fakeram_256x128 fakeram7_128x64} {
  read_liberty -corner $corner $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The tile is read once as a module and linked under its four instances. No
# tile Liberty is read, so every tile instance is timed through its cells.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier cps_top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set top_spef  $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
if {$top_spef ne "" && $tile_spef ne ""} {
  set parasitics "extracted (top SPEF, tile SPEF under each instance)"
  read_spef -corner $corner $top_spef
  foreach tile $tiles {
    read_spef -corner $corner -path $tile $tile_spef
  }
  report_parasitic_annotation > $out/annotation_$tag.txt
} else {
  set parasitics "none: pin loads only, wires not timed"
}
puts "flat timing $tag, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
set clocks $::env(FLAT_CLOCKS)
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $::env(FLAT_TOP_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The top SDC leaves the banks to the tile views, which carry their derate.
# Flat, the banks are timed by the kit's typical view, so they get the same
# derates here as in the tile's own SDC.
set banks [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late  1.10 -cell_delay $banks
set_timing_derate -late  1.10 -cell_check $banks

# ----------------------------------------------------------------------------
# Summary and worst paths
# ----------------------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {cap slew fanout} -digits 1                  > $out/setup_paths_$tag.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1                                > $out/setup_ends_$tag.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {cap slew fanout} -digits 1                  > $out/hold_paths_$tag.txt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1                                > $out/hold_ends_$tag.txt

# Worst paths through each tile's ports
foreach tile $tiles {
  set ports [get_pins -of_objects [get_cells $tile] -filter "name != clk"]
  report_checks -path_delay max -through $ports -group_path_count 5 -endpoint_path_count 1 \
    -fields {cap slew} -digits 1                       > $out/setup_ports_${tile}_$tag.txt
  report_checks -path_delay min -through $ports -group_path_count 5 -endpoint_path_count 1 \
    -fields {cap slew} -digits 1                       > $out/hold_ports_${tile}_$tag.txt
}

# Halo links, register to register across the top
set links $out/halo_links_$tag.txt
close [open $links w]
foreach tile $tiles {
  foreach port {hx_out_valid hx_in_valid hy_out_valid hy_in_valid hy_corner_out_valid hy_corner_in_valid} {
    with_output_to_variable text {
      report_checks -path_delay max -through [get_pins $tile/$port] -format short
    }
    set file [open $links a]
    puts $file "Port: $tile/$port\n$text"
    close $file
  }
}

# ----------------------------------------------------------------------------
# Tile port budget
# ----------------------------------------------------------------------------
# The tile SDC of the mode is read in an interpreter of its own, where the
# port delay commands only record their values, so that the budget in force
# is the one that the tile was built with. A budget file named after it
# replaces the SDC's own port delays.
set budget_sdc $::env(FLAT_TILE_SDC)
set reader [interp create]
$reader eval {
  set delays {}
  set period 0
  set uncertainty [dict create setup 0 hold 0]
  proc get_ports {patterns} { return [list ports $patterns] }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc create_clock {args} {
    set ::period [lindex $args [expr {[lsearch $args -period] + 1}]]
  }
  proc set_clock_uncertainty {args} {
    foreach side {setup hold} {
      if {"-$side" in $args} {
        dict set ::uncertainty $side [lindex $args [expr {[lsearch $args -$side] + 1}]]
      }
    }
  }
  proc record {direction args} {
    set side [expr {"-max" in $args ? "max" : "min"}]
    set value [lindex $args [expr {[lsearch $args -$side] + 1}]]
    set objects [lindex $args end]
    if {[lindex $objects 0] eq "ports"} {
      lappend ::delays [list $direction $side $value [lindex $objects 1]]
    }
  }
  proc set_input_delay {args}  { record input {*}$args }
  proc set_output_delay {args} { record output {*}$args }
  rename source tcl_source
  proc source {path} {
    if {[string match /opt/* $path]} return
    uplevel #0 [list tcl_source $path]
  }
  proc unknown {args} { return {} }
}
foreach file $budget_sdc {
  $reader eval [list source $file]
}
set period      [$reader eval {set period}]
set uncertainty [$reader eval {set uncertainty}]
set delays      [$reader eval {set delays}]
interp delete $reader

# Later commands win for a port, as in the timer
proc port_budget {port direction side} {
  set base [regsub {\[\d+\]$} $port ""]
  set found ""
  foreach entry $::delays {
    lassign $entry entry_direction entry_side value patterns
    if {$entry_direction ne $direction || $entry_side ne $side} continue
    foreach pattern $patterns {
      if {[string match $pattern $port] || [string match $pattern $base]} {
        set found $value
      }
    }
  }
  return $found
}

proc port_group {port} {
  foreach {pattern group} {
    hy_corner_* hy_corner_  hy_* hy_  hx_* hx_  rs_* rs_  pr_* pr_  ld_* ld_
    po_* po_  sq_* sq_  cf_* cf_  scan_* scan  clk clk/rst  rst_n clk/rst  tile_id* tile_id
  } {
    if {[string match $pattern $port]} { return $group }
  }
  return other
}

# ----------------------------------------------------------------------------
# Mean clock arrival at each tile's registers
# ----------------------------------------------------------------------------
# Budgets count from the mean arrival of the clock at the tile's registers,
# midway between early and late, as the tile SDC measures it on its own.
# Ideal clocks arrive at 0.
set registers [expr {$clocks eq "propagated" ? [all_registers -clock_pins -edge_triggered] : {}}]
foreach tile $tiles {
  set sum 0.0
  set count 0
  foreach pin $registers {
    if {![string match $tile/* [get_full_name $pin]]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  set mean($tile) [expr {$count ? $sum / $count : 0.0}]
  set registers_of($tile) $count
}

# ----------------------------------------------------------------------------
# Port times and margins
# ----------------------------------------------------------------------------
# Times are read at the tile's hierarchical pin, which takes the arrival of
# the driver of the crossing net, so that net's wire counts to the receiving
# side. For setup an input's split point is its outside delay after the mean,
# and an output's is the period less the setup uncertainty and the outside
# delay. For hold they are the least outside delay, and the hold uncertainty
# less it.
proc worst {values pick} {
  set kept [lmap value $values { expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : [continue]} }]
  if {![llength $kept]} { return "" }
  return [tcl::mathfunc::$pick {*}$kept]
}

set check_side [dict get {slow max fast min} $corner]
set rows {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} continue
    set direction [get_property $pin direction]
    set budget [port_budget $port $direction $check_side]
    set slack [worst [lmap edge {rise fall} { get_property $pin slack_${check_side}_$edge }] min]
    if {$check_side eq "max"} {
      set arrival  [worst [lmap edge {rise fall} { get_property $pin arrival_max_$edge }] max]
      set required [worst [lmap edge {rise fall} { get_property $pin required_max_$edge }] min]
    } else {
      set arrival  [worst [lmap edge {rise fall} { get_property $pin arrival_min_$edge }] min]
      set required [worst [lmap edge {rise fall} { get_property $pin required_min_$edge }] max]
    }
    set outside_margin ""
    set inside_margin ""
    if {$budget ne "" && $slack ne "" && $arrival ne "" && $required ne ""} {
      set arrival  [expr {$arrival - $mean($tile)}]
      set required [expr {$required - $mean($tile)}]
      if {$check_side eq "max"} {
        if {$direction eq "input"} {
          set split $budget
          set outside_margin [expr {$split - $arrival}]
          set inside_margin  [expr {$required - $split}]
        } else {
          set split [expr {$period - [dict get $uncertainty setup] - $budget}]
          set inside_margin  [expr {$split - $arrival}]
          set outside_margin [expr {$required - $split}]
        }
      } else {
        if {$direction eq "input"} {
          set split $budget
          set outside_margin [expr {$arrival - $split}]
          set inside_margin  [expr {$split - $required}]
        } else {
          set split [expr {[dict get $uncertainty hold] - $budget}]
          set inside_margin  [expr {$arrival - $split}]
          set outside_margin [expr {$split - $required}]
        }
      }
    }
    lappend rows [list $tile $port [port_group $port] $direction $budget $slack $arrival $required \
                    $outside_margin $inside_margin]
  }
}

# Every port of every instance, for the rebudget
set table [open $out/ports_$tag.txt w]
puts $table [format "# %s, %s, %s; times in ps after the tile's mean clock arrival" \
               $tag [dict get {max setup min hold} $check_side] $parasitics]
puts $table [format "# %-10s %-24s %-10s %-6s %7s %9s %9s %9s %9s %9s" \
               tile port group dir budget slack arrival required outside inside]
foreach row $rows {
  lassign $row tile port group direction budget slack arrival required outside inside
  puts $table [format "%-12s %-24s %-10s %-6s %7s %9s %9s %9s %9s %9s" \
                 $tile $port $group $direction $budget \
                 {*}[lmap value [list $slack $arrival $required $outside $inside] {
                       expr {$value eq "" ? "-" : [format %.1f $value]} }]]
}
close $table

# ----------------------------------------------------------------------------
# Port groups against the budget
# ----------------------------------------------------------------------------
set groups {hx_ hy_ hy_corner_ rs_ pr_ ld_ po_ sq_ cf_ scan clk/rst tile_id}
set broken 0
set report [open $out/port_groups_$tag.txt w]
puts $report "Tile ports, mode $mode, corner $corner ([dict get {max setup min hold} $check_side])"
puts $report "Parasitics: $parasitics"
puts $report "Budget: $budget_sdc, period $period ps"
puts $report "Times in ps after the mean clock arrival at the tile's registers:"
foreach tile $tiles {
  if {$clocks eq "propagated"} {
    puts $report [format "  %-10s %8.1f ps over %d registers" $tile $mean($tile) $registers_of($tile)]
  } else {
    puts $report [format "  %-10s %8.1f ps, ideal clock" $tile $mean($tile)]
  }
}
puts $report ""
puts $report [format "%-10s %-4s %5s %7s %9s %9s %9s %9s %9s %7s" \
                group dir ports budget slack arrival required outside inside broken]
foreach group $groups {
  foreach direction {input output} {
    set members [lsearch -all -inline -index 2 [lsearch -all -inline -index 3 $rows $direction] $group]
    if {![llength $members]} continue
    set budgets [lsort -unique [lmap row $members { lindex $row 4 }]]
    set timed [lsearch -all -inline -not -index 8 $members ""]
    set misses [llength [lmap row $timed {
      expr {[lindex $row 8] < 0 || [lindex $row 9] < 0 ? 1 : [continue]} }]]
    incr broken $misses
    set arrival_pick  [expr {$check_side eq "max" ? "max" : "min"}]
    set required_pick [expr {$check_side eq "max" ? "min" : "max"}]
    set values [list \
      [worst [lmap row $members { lindex $row 5 }] min] \
      [worst [lmap row $timed { lindex $row 6 }] $arrival_pick] \
      [worst [lmap row $timed { lindex $row 7 }] $required_pick] \
      [worst [lmap row $timed { lindex $row 8 }] min] \
      [worst [lmap row $timed { lindex $row 9 }] min]]
    puts $report [format "%-10s %-4s %5d %7s %9s %9s %9s %9s %9s %7d" \
                    $group [string range $direction 0 2] [llength $members] [join $budgets /] \
                    {*}[lmap value $values { expr {$value eq "" ? "-" : [format %.1f $value]} }] \
                    $misses]
  }
}
puts $report ""
puts $report "Port bits of the four instances whose worst flat path breaks the budget: $broken"
close $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set summary [open $out/summary_$tag.txt w]
puts $summary [format "%-28s %s" "mode" $mode]
puts $summary [format "%-28s %s" "corner" $corner]
puts $summary [format "%-28s %s" "parasitics" $parasitics]
puts $summary [format "%-28s %s" "clocks" $clocks]
puts $summary [format "%-28s %10.1f" "setup wns ps" $setup_wns]
puts $summary [format "%-28s %10.1f" "setup tns ps" $setup_tns]
puts $summary [format "%-28s %10.1f" "hold wns ps" $hold_wns]
puts $summary [format "%-28s %10.1f" "hold tns ps" $hold_tns]
puts $summary [format "%-28s %10d" "port bits over budget" $broken]
close $summary

set slack_checked [expr {$check_side eq "max" ? $setup_wns : $hold_wns}]
if {$slack_checked < 0 || $broken > 0} {
  puts "FLAT FAIL $tag: [dict get {max setup min hold} $check_side] [format %.1f $slack_checked] ps, $broken port bits over budget"
  exit 1
}
puts "FLAT PASS $tag"
