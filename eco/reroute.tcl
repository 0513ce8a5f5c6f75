# Incremental placement and routing round of an ECO

# Open the round on the routed database
proc start_round {} {
  set_layers
  set_global_routing_layer_adjustment Metal2 $::env(LAYER_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(LAYER_ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUST_ABOVE)
  remove_fillers
  global_route -start_incremental

  # Note the cells that the edit finds, so that only later ones move
  set ::round_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::round_cells [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
}

# Signal nets of an instance
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Legalize the new cells, fill, and reroute every net that they or the edit touched
proc finish_round {touched} {
  set block [ord::get_db_block]

  # Lock the cells that were there before the edit
  set locked {}
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $::round_cells [$inst getName]]} {
      lappend new $inst
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Collect the nets of new cells and of any cell that moved
  set nets [dict create]
  foreach net $touched {
    dict set nets [$net getName] $net
  }
  foreach inst $new {
    foreach net [signal_nets $inst] {
      dict set nets [$net getName] $net
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::round_cells $name]} {
      continue
    }
    if {[dict get $::round_cells $name] ne [list [$inst getLocation] [$inst getOrient]]} {
      incr moved
      foreach net [signal_nets $inst] {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "Round: [llength $new] new cells, $moved moved cells, [dict size $nets] nets to reroute"

  # Drop the old wiring of those nets
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "Round: destroyed the wires of $destroyed nets"
  global_route -end_incremental

  # Fill the rows again before routing, so that the router sees the fill
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1

  # Repair the antennas of the rerouted nets, for up to three more rounds as the flow does
  for {set round 0} {$round < 3 && [check_antennas -report_file $::env(REPORTS)/eco_antenna.rpt]} {incr round} {
    remove_fillers
    repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 30
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1
  }
  if {[check_antennas -report_file $::env(REPORTS)/eco_antenna.rpt]} {
    puts "Antenna violations remain after $round rounds of repair, see $::env(REPORTS)/eco_antenna.rpt"
  }
  check_supply_pins
}

# Write the database, DEF and netlist of the result
proc write_result {stem} {
  write_db $stem.odb
  write_def $stem.def
  write_verilog -remove_cells $::env(FILL_CELLS) $stem.v
  puts "Wrote $stem.odb, .def and .v"
}
