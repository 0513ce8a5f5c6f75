# ECO 1: mixer rounding by the bias tie-off
source flow/common.tcl
source flow/reroute.tcl
load_stage $::env(ECO_START)
set block [ord::get_db_block]
start_round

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
puts "Placed [$new getName] at $location"

# Reroute the bias net, whose pin sits elsewhere in the high tie
finish_round [list $net]
write_result $::env(ECO_RESULT)
