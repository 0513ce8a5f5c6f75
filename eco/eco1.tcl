# ECO 1: mixer rounding by the bias tie-off
source flow/common.tcl
load_stage $::env(ECO_START)
set block [ord::get_db_block]

# Record every placed instance before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Find the mixer's bias tie cell
set ties {}
foreach inst [$block getInsts] {
  if {[string match "*u_mixer*u_bias_tie*" [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_tielo"} {
    lappend ties $inst
  }
}
if {[llength $ties] != 1} {
  error "expected one low bias tie in u_mixer, found [llength $ties]"
}
set old [lindex $ties 0]
set net [[$old findITerm L_LO] getNet]
set location [$old getLocation]
set orient [$old getOrient]
puts "Bias tie [$old getName] drives [$net getName]"

# Put a high tie of the same footprint in its place
set master [[ord::get_db] findMaster sg13g2_tiehi]
set name [string map {g_low g_high} [$old getName]]
$old setDoNotTouch 0
odb::dbInst_destroy $old
set new [odb::dbInst_create $block $master $name]
$new setOrient $orient
$new setLocation {*}$location
$new setPlacementStatus PLACED
set dont_touch [$net isDoNotTouch]
$net setDoNotTouch 0
[$new findITerm L_HI] connect $net
$net setDoNotTouch $dont_touch
global_connect
$new setDoNotTouch 1
check_placement -verbose
check_supply_pins

# Count added, removed and moved instances against the start
set added 0
set removed 0
set moved 0
set after [dict create]
foreach inst [$block getInsts] {
  set key [$inst getName]
  dict set after $key 1
  if {![dict exists $before $key]} {
    incr added
    continue
  }
  lassign [dict get $before $key] old_location old_orient
  if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
    incr moved
  }
}
dict for {key value} $before {
  if {![dict exists $after $key]} {
    incr removed
  }
}
set placed [dict size $before]
set report [open $::env(ECO_REPORT) w]
puts $report "eco1 start [file tail $::env(ECO_START)]"
puts $report "placed_cells $placed"
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_moved $moved"
puts $report [format "moved_pct %.4f" [expr {100.0 * $moved / $placed}]]
close $report
puts "ECO 1: $added added, $removed removed, $moved moved of $placed placed cells"
if {$added > 150 || $moved > 0.01 * $placed} {
  error "ECO 1 exceeds its budget of 150 added cells and 1% moved"
}
write_db $::env(ECO_RESULT)
