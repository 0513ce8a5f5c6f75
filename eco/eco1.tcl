# ECO 1: mixer rounding on a spare high tie
source flow/common.tcl
source flow/reroute.tcl
source eco/spares.tcl
load_stage $::env(ECO_START)
set block [ord::get_db_block]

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
set output [$old findITerm L_LO]
set net [$output getNet]
if {$net eq "NULL"} {
  error "the bias tie [$old getName] drives no net"
}
puts "Bias tie [$old getName] drives [$net getName], [load_count $net] loads"

# Pick the free spare high tie nearest to a load of the bias net
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [centre [$iterm getInst]]
  }
}
set best ""
foreach spare [free_spares sg13g2_tiehi] {
  set point [centre $spare]
  foreach load $loads {
    set gap [distance $point $load]
    if {$best eq "" || $gap < $best_gap} {
      set best $spare
      set best_gap $gap
    }
  }
}
if {$best eq ""} {
  error "no free spare sg13g2_tiehi is left"
}
puts "Spare [$best getName] at [microns $best_gap] um from the nearest load,\
  [microns [distance [centre $best] [centre $old]]] um from the bias tie"

# Move the bias net onto the spare; the low tie stays in its place, unloaded
start_metal_round
reconnect $output NULL
reconnect [$best findITerm L_HI] $net
finish_metal_round

write_result $::env(ECO_RESULT)
write_spare_report $::env(REPORTS)/spares.txt [concat [list [list [$best getName] "drives [$net getName]"]] \
  [lmap diode $::diodes {list [lindex $diode 0] "antenna diode on [lindex $diode 1]"}]]
