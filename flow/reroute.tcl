# Incremental placement and routing round on a routed database, for the ECOs and the timing ECO stage

# Open the round on the routed database
proc start_round {} {
  set_layers
  set_global_routing_layer_adjustment Metal2 $::env(LAYER_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(LAYER_ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUST_ABOVE)
  remove_fillers
  global_route -start_incremental

  # Note the cells that the edit finds, so that only later or resized ones move
  set ::round_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::round_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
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

# Repair the drive and timing of the new cells, with every net that they do not touch held
# The gates of an ECO plan are the smallest of their kind, and in run 011 one of them drove sixteen loads
# and another 190 fF, 1.4 ns over the setup limit. Cells of the base cannot be held as well, since repair
# then stops on a buffer before one of their pins (RSZ-3006), so any base cell that repair resizes is
# put back afterwards, and the round stops if repair removed one.
# The base is the cells that the round found, or the names in kept. With parasitics "extracted", the timing is
# that of the extraction read before the call, and nets that repair changes are estimated from the global
# routes; otherwise every net is estimated from the placement.
proc repair_new_cells {{kept ""} {parasitics placement}} {
  set block [ord::get_db_block]
  if {$kept eq ""} {
    set kept [dict keys $::round_cells]
  }
  set base [dict create]
  foreach name $kept {
    dict set base $name 1
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]]} {
      dict set masters [$inst getName] [$inst getMaster]
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
      continue
    }
    set new 0
    foreach iterm [$net getITerms] {
      if {![dict exists $base [[$iterm getInst] getName]]} {
        set new 1
        break
      }
    }
    if {!$new} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "Repair of the new cells: [llength $held_nets] nets of the base held"

  set ::clock_tree_built 1
  read_constraints func
  free_scan_controls
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
  # Delay gates serve hold repair only, as in the base's timing ECO stage
  set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set_dont_use $delay_cells
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  puts "Timing of the edit on $parasitics parasitics, before repair:"
  report_worst_slack -max
  report_worst_slack -min
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  # Put back the base cells that repair resized
  set restored 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "repair removed $name, a cell of the base"
    }
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "Repair of the new cells: $restored base cells resized by repair put back"
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  puts "Timing of the edit on $parasitics parasitics, after repair:"
  report_worst_slack -max
  report_worst_slack -min
}

# Legalize the new cells, fill, and reroute every net that they or the edit touched
proc finish_round {touched {antenna_rounds 3}} {
  set block [ord::get_db_block]

  # Lock the cells that were there before the edit, unless repair resized them
  set locked {}
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $::round_cells [$inst getName]]} {
      lappend new $inst
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $::round_cells [$inst getName]] 2] eq [[$inst getMaster] getName]} {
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
    if {[dict get $::round_cells $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      incr moved
      foreach net [signal_nets $inst] {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "Round: [llength $new] new cells, $moved moved or resized cells, [dict size $nets] nets to reroute"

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

  # Repair the antennas of the rerouted nets, for up to antenna_rounds more rounds
  for {set round 0} {$round < $antenna_rounds && [check_antennas -report_file $::env(REPORTS)/eco_antenna.rpt]} {incr round} {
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
