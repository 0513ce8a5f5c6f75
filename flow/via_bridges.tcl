# Via cut bridges
# The router and the kit's DRC deck allow Via1 to Via4 cuts of different nets 0.22 um apart, but the kit's Magic
# rules read such a pair as one cut, so LVS sees a short. Each pair that scripts/check_via_cuts.py finds has one of
# its nets rerouted, the one with fewer pins that is no clock net, then the other one if the pair is still there.
# Needs flow/reroute.tcl, and eco/spares.tcl for a metal round.

# Nets of the pairs that the check prints
proc via_bridge_pairs {def_file} {
  set python python3
  if {[info exists ::env(PYTHON_EXE)]} {
    set python $::env(PYTHON_EXE)
  }
  set status [catch {exec $python scripts/check_via_cuts.py $def_file} output]
  puts $output
  set pairs {}
  foreach line [split $output \n] {
    if {[regexp {^\s+Via\d (\S+) \(\S+ \S+\) with (\S+) \(} $line -> first second]} {
      lappend pairs [list $first $second]
    }
  }
  if {$status && ![llength $pairs]} {
    error "via cut check failed on $def_file without naming a pair"
  }
  if {!$status && [llength $pairs]} {
    error "via cut check passed on $def_file but named pairs"
  }
  return $pairs
}

# Database net of a DEF name, with or without its escapes
proc via_bridge_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "net $name of a via cut pair is not in the database"
  }
  return $net
}

# Net of a pair to reroute in a round
proc via_bridge_choice {pair round} {
  set nets [lmap name $pair {via_bridge_net $name}]
  set ranked [lsort -command {apply {{a b} {
    set clock_a [expr {[$a getSigType] eq "CLOCK"}]
    set clock_b [expr {[$b getSigType] eq "CLOCK"}]
    if {$clock_a != $clock_b} {
      return [expr {$clock_a - $clock_b}]
    }
    return [expr {[llength [$a getITerms]] - [llength [$b getITerms]]}]
  }}} $nets]
  return [lindex $ranked [expr {($round - 1) % 2}]]
}

# Reroute until no pair is left, at most three rounds
# A metal round (the ECO revision's) keeps every cell and fill cell where it is; a cell round is the base's.
proc repair_via_bridges {stem {round_kind cells}} {
  for {set round 1} {1} {incr round} {
    write_def $stem.def
    set pairs [via_bridge_pairs $stem.def]
    file delete $stem.def
    if {![llength $pairs]} {
      puts "Via cut bridges: none after [expr {$round - 1}] rounds of rerouting"
      return
    }
    if {$round > 3} {
      error "[llength $pairs] via cut pairs remain after three rounds of rerouting"
    }
    set touched [dict create]
    foreach pair $pairs {
      set net [via_bridge_choice $pair $round]
      dict set touched [$net getName] $net
    }
    puts "Via cut bridges, round $round: rerouting [join [dict keys $touched] {, }]"
    if {$round_kind eq "metal"} {
      start_metal_round
      set ::touched $touched
      finish_metal_round
    } else {
      start_round
      finish_round [dict values $touched]
    }
  }
}
