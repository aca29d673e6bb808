# ============================================================================
# scan_swap.tcl : flops replaced by their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap by master
# ----------------------------------------------------------------------------
# DFFHQNxN and SDFHxN share the QN polarity. The pin sets differ, so each flop
# is rebuilt under its own name, with its nets moved across, and its scan
# enable tied to scan_en. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates open in shift
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of the gates that it infers low. Each gate's
# SE joins scan_en, so that every register behind a gate shifts.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
}
puts "Clock gates joined to scan_en: $joined"

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr left }
}
puts "Scan swap: $swapped flops replaced, $left plain flops left"
if {$left} { error "plain flops without a scan twin remain" }
