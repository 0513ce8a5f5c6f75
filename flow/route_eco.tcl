# Timing ECO on the routed database
source flow/common.tcl
load_stage $::env(RESULTS)/6_route.odb {slow fast}
set ::clock_tree_built 1
read_constraints func
free_scan_controls
set_dont_use $::env(DONT_USE_CELLS)
set_layers
set block [ord::get_db_block]

# Time the routed block on its own extraction of each corner
read_spef -corner slow $::env(RESULTS)/6_route_slow.spef
read_spef -corner fast $::env(RESULTS)/6_route_fast.spef
puts "Timing on the extracted parasitics, before the ECO:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note every cell but the fill, its master and its place
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair capacitance, slew, setup and hold
# The nets that repair changes lose their extracted parasitics and are timed with the wire load model, which
# the margins cover.
set_global_routing_layer_adjustment Metal2 $::env(LAYER_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(LAYER_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUST_ABOVE)
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Legalize with the untouched cells locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute each net whose pins changed or moved, and route those nets again
set touched {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]
set unrouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO: $added cells added, $removed removed, $resized resized, $moved moved; $unrouted nets unrouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/9_eco_congestion.rpt

# Fill the rows again before routing, so that the router sees the fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $::env(REPORTS)/9_eco_drc.rpt -verbose 1

# Repair the antennas of the rerouted nets
for {set round 0} {$round < 3 && [check_antennas -report_file $::env(REPORTS)/9_eco_antenna.rpt]} {incr round} {
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 30
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::env(REPORTS)/9_eco_drc.rpt -verbose 1
}
if {[check_antennas -report_file $::env(REPORTS)/9_eco_antenna.rpt]} {
  puts "Antenna violations remain after $round rounds of repair, see $::env(REPORTS)/9_eco_antenna.rpt"
}

# Check the supplies and write the final database
check_supply_pins
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
