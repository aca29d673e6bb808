# ============================================================================
# flat_grid_ir.tcl : static drop of the whole chip's supply grid
# ============================================================================

# The top's routed grid is read with every tile's own grid and cells in place
# and fed from all bumps. It is solved twice: with the tiles idle, which gives
# the drop that the top's own cells and SRAMs cause under each tile, and with
# everything drawing at once. Each cell draws the power of its row in its
# level's sign-off run.
#
# The router's solver spreads an SRAM's current along the shapes of its supply
# pins and gives the SRAM the voltage of their worst point. The sign-off
# command draws it at one node tied to the middle of each shape instead, so
# the two read differently at the SRAMs.
set out $::env(IR_OUT)

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_FLAT_DEF)
source scripts/grid_resistance.tcl
set block [ord::get_db_block]

# A tile put in place with the wrong mirror leaves shapes of the grid
# unjoined, so the grid must be whole before it is solved.
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# ----------------------------------------------------------------------------
# Powers
# ----------------------------------------------------------------------------
# Names are compared without DEF escapes, which one database keeps and the
# other does not.
proc read_powers {file} {
  set powers {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+(\S+)$} $line - name watts] || ![string is double -strict $watts]} {
      error "unreadable line in $file: $line"
    }
    dict set powers [string map {\\ {}} $name] $watts
  }
  close $channel
  return $powers
}
set tile_powers [read_powers $::env(IR_TILE_POWER)]
set top_powers  [read_powers $::env(IR_TOP_POWER)]

# Each cell's group: its tile placement, or top
set groups {}
set members {}
set load {}
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set key [string map {\\ {}} $name]
  set slash [string first / $key]
  if {$slash > 0 && [dict exists $tile_powers [string range $key [expr {$slash + 1}] end]]} {
    set group [string range $key 0 [expr {$slash - 1}]]
    set watts [dict get $tile_powers [string range $key [expr {$slash + 1}] end]]
    dict lappend members tile [list $name $watts]
  } elseif {[dict exists $top_powers $key]} {
    set group top
    set watts [dict get $top_powers $key]
    dict lappend members top [list $name $watts]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend srams $key
    }
  } else {
    error "no power for $name"
  }
  if {$group ni $groups} {
    lappend groups $group
    dict set load $group [list 0 0.0]
  }
  lassign [dict get $load $group] cells sum
  dict set load $group [list [incr cells] [expr {$sum + $watts}]]
}

set channel [open $out/flat_load.csv w]
puts $channel "group,cells,power_w"
dict for {group figures} $load {
  puts $channel [join [list $group {*}$figures] ,]
}
close $channel

# ----------------------------------------------------------------------------
# Drop of each group, with the tiles idle and with all drawing
# ----------------------------------------------------------------------------
set volts $::env(IR_VOLTS)
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
}

set results [open $out/flat.csv w]
puts $results "case,group,net,cells,drop_v,at"
set sram_results [open $out/flat_srams.csv w]
puts $sram_results "case,net,instance,drop_v"
foreach case {idle all} {
  foreach member [dict get $members top] {
    set_pdnsim_inst_power -inst [lindex $member 0] -power [lindex $member 1]
  }
  foreach member [dict get $members tile] {
    set_pdnsim_inst_power -inst [lindex $member 0] -power [expr {$case eq "idle" ? 0.0 : [lindex $member 1]}]
  }
  foreach net {VDD VSS} source [list $::env(IR_VSRC_VDD) $::env(IR_VSRC_VSS)] {
    set file $out/${net}_$case.voltage.csv
    analyze_power_grid -net $net -vsrc $source -voltage_file $file
    set supply [expr {$net eq "VDD" ? $volts : 0.0}]
    set drop [dict create]
    set worst [dict create]
    set cells [dict create]
    set sram_drop [dict create]
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      set voltage [lindex $fields end]
      if {![string is double -strict $voltage]} {
        error "unreadable line in $file: $line"
      }
      set name [lindex $fields 0]
      set slash [string first / $name]
      set group [expr {$slash > 0 && [lsearch -exact $groups [string range $name 0 [expr {$slash - 1}]]] >= 0 \
        ? [string range $name 0 [expr {$slash - 1}]] : "top"}]
      set value [expr {abs($voltage - $supply)}]
      if {![dict exists $drop $group] || $value > [dict get $drop $group]} {
        dict set drop $group $value
        dict set worst $group [string map {\\ {}} $name]
      }
      dict incr cells $group
      if {$group eq "top" && [string map {\\ {}} $name] in $srams} {
        dict set sram_drop [string map {\\ {}} $name] $value
      }
    }
    close $channel
    foreach sram $srams {
      if {![dict exists $sram_drop $sram]} {
        error "no voltage of $sram in $file"
      }
      puts $sram_results [join [list $case $net $sram [dict get $sram_drop $sram]] ,]
    }
    foreach group $groups {
      if {![dict exists $cells $group]} {
        error "no voltage of a cell of $group in $file"
      }
      puts $results [join [list $case $group $net [dict get $cells $group] [dict get $drop $group] [dict get $worst $group]] ,]
    }
  }
}
close $results
close $sram_results
