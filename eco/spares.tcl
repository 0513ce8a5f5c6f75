# Spare cells and metal-only rounds

source flow/macro_diodes.tcl

# Centre of an instance, in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Input pins and output ports on a net
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Spare cells of the base, found once
proc spare_cells {} {
  if {![info exists ::spare_cells]} {
    set ::spare_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^spare_[gdc]\d+_[a-z0-9]+_\d+$} [$inst getName]]} {
        lappend ::spare_cells $inst
      }
    }
    if {![llength $::spare_cells]} {
      error "the database holds no spare cells"
    }
  }
  return $::spare_cells
}

# Tell whether a spare is as the base left it: every input on a low tie of the spares, every output open but a
# high tie's, which drives a net of its own that nothing reads
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && !([string match spare_*_high_* [$net getName]] && [load_count $net] == 0)} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc free_spares {master} {
  set found {}
  foreach inst [spare_cells] {
    if {[[$inst getMaster] getName] eq $master && [spare_free $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# Nearest free spare of a master to a point, leaving out those already promised
proc nearest_spare {master point {promised {}}} {
  set best ""
  foreach inst [free_spares $master] {
    if {$inst in $promised} {
      continue
    }
    set gap [distance [centre $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no free spare $master is left"
  }
  return $best
}

# Move a pin onto a net, or off its net with NULL, and note both nets for rerouting
# odb refuses to connect a pin of a cell or net that is marked do not touch, as the spares are, so the mark
# is lifted for the move and put back after it.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched [$net getName] 1
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Put an input pin on the nearest low tie of the spares that has room, as the spares' own inputs are
proc tie_off {iterm} {
  set point [centre [$iterm getInst]]
  set best ""
  foreach inst [spare_cells] {
    if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
      continue
    }
    set net [[$inst findITerm L_LO] getNet]
    if {$net eq "NULL" || [load_count $net] >= 8} {
      continue
    }
    set gap [distance [centre $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no low tie of the spares has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  reconnect $iterm $best
  return $best
}

# A new net named after a stem, with the first free number
proc new_net {stem} {
  set block [ord::get_db_block]
  set index 1
  while {[$block findNet ${stem}_$index] ne "NULL"} {
    incr index
  }
  return [odb::dbNet_create $block ${stem}_$index]
}

# Half-perimeter of a net's pins
proc span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]}]
}

# Free spare buffer with the least wire to a point, counted a number of times, and on to a second point
proc cheapest_buffer {origin weight middle} {
  set best ""
  foreach buffer [concat [free_spares sg13g2_buf_4] [free_spares sg13g2_buf_8]] {
    set point [centre $buffer]
    set value [expr {$weight * [distance $origin $point] + [distance $point $middle]}]
    if {$best eq "" || $value < $best_value} {
      set best $buffer
      set best_value $value
    }
  }
  if {$best eq ""} {
    error "no free spare buffer is left"
  }
  return $best
}

proc middle {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# Drive a wide or long net through spare buffers, at most 7 loads a buffer
# The spares are the smallest cells of their kind, and the plan's nets run between groups up to some 500 um
# apart: on placement estimates a spare nand of the write decode took 2.3 ns to drive its 16 loads. Loads are
# split in order along the net's longer side, and each share takes the free spare buffer with the least wire
# on the side of the driver, counted twice, and on the side of its loads. Over 7 loads a first buffer, the
# nearest to the driver, drives the shares' buffers, since in the first routed trial a spare nor driving two
# buffers 280 and 420 um away took 1.1 ns.
proc buffer_net {net} {
  set block [ord::get_db_block]
  set driver [lindex [drivers $net] 0]
  set origin [centre [$driver getInst]]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set uses {}
  set source $net
  if {[llength $loads] > 7} {
    set trunk [cheapest_buffer $origin 4 [middle $loads]]
    set source [new_net eco2_drive]
    reconnect [$trunk findITerm X] $source
    reconnect [$trunk findITerm A] $net
    lappend uses [list [$trunk getName] "buffer of [$net getName] for its load buffers"]
    puts "[$trunk getName] drives the load buffers of [$net getName] on [$source getName],\
      [microns [distance $origin [centre $trunk]]] um from the driver"
    set origin [centre $trunk]
  }
  set shares [expr {([llength $loads] + 6) / 7}]
  set size [expr {([llength $loads] + $shares - 1) / $shares}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set share [lrange $loads $first [expr {$first + $size - 1}]]
    set best [cheapest_buffer $origin 2 [middle $share]]

    # A repeater further out than half way to its one load only lengthens the wire
    # Several loads round the driver put their middle next to it, so the rule holds for one load alone: in the
    # second routed trial a spare nor left with seven loads took 2.1 ns to drive 166 fF.
    if {[llength $loads] == 1 && 2 * [distance $origin [centre $best]] > [distance $origin [middle $share]]} {
      puts "No spare buffer for [$net getName] stands within half way to its load,\
        [microns [distance $origin [centre $best]]] um against [microns [distance $origin [middle $share]]] um"
      continue
    }
    set output [new_net eco2_drive]
    foreach load $share {
      reconnect [lindex $load 0] $output
    }
    reconnect [$best findITerm X] $output
    reconnect [$best findITerm A] $source
    lappend uses [list [$best getName] "buffer of [$net getName] for [llength $share] loads"]
    puts "[$best getName] drives [llength $share] loads of [$net getName] on [$output getName],\
      [microns [distance $origin [centre $best]]] um from its driver"
  }
  return $uses
}

# Names, masters, places and orientations of every cell, fill included
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Open a round on the routed database: the base's routing layers, and incremental global routing
proc start_metal_round {} {
  if {![info exists ::cells_at_start]} {
    set_layers
    set_global_routing_layer_adjustment Metal2 $::env(LAYER_ADJUST_METAL2)
    set_global_routing_layer_adjustment Metal3 $::env(LAYER_ADJUST_METAL3)
    set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUST_ABOVE)
    set ::cells_at_start [cell_places]
  }
  global_route -start_incremental
  set ::touched [dict create]
}

# Fail on any cell that was added, removed, resized or moved since the first round began
proc check_cells_held {} {
  set now [cell_places]
  set changes {}
  dict for {name place} $::cells_at_start {
    if {![dict exists $now $name]} {
      lappend changes "$name removed"
    } elseif {[dict get $now $name] ne $place} {
      lappend changes "$name is [dict get $now $name], was $place"
    }
  }
  dict for {name place} $now {
    if {![dict exists $::cells_at_start $name]} {
      lappend changes "$name added"
    }
  }
  if {[llength $changes]} {
    puts [join [lrange $changes 0 19] "\n"]
    error "[llength $changes] cells changed in a metal-only round"
  }
  puts "Cells held: [dict size $now] cells, none added, removed, resized or moved"
}

# Drop touched nets that nothing reads any more, so that no driver keeps a stub of wire
proc drop_unread_nets {} {
  set block [ord::get_db_block]
  set dropped 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [load_count $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      reconnect $iterm NULL
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
      incr dropped
    }
    dict unset ::touched $name
  }
  puts "Round: dropped $dropped nets that nothing reads"
}

proc drc_count {report} {
  if {![file exists $report]} {
    error "detailed routing wrote no report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Destroy the wires of the touched nets and route them again
proc route_touched {} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Round: [dict size $::touched] nets touched, wires of $destroyed destroyed"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1
  set ::routing_violations [drc_count $::env(REPORTS)/eco_route_drc.rpt]
  puts "Round: $::routing_violations routing violations after detailed routing"

  # A touched net with a load and a driver that has no wire was not routed
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      error "net $name is left without a wire"
    }
  }
}

# Nets that break an antenna rule, each with the first pin that sees the break
proc antenna_violations {} {
  set report $::env(REPORTS)/eco_antenna.rpt
  set count [check_antennas -report_file $report]
  set found [dict create]
  if {$count} {
    set channel [open $report]
    set net ""
    set pin ""
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^Net:\s+(\S+)} $line -> net]} {
        set pin ""
      } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      } elseif {[string match "*(VIOLATED)*" $line] && $net ne "" && ![dict exists $found $net]} {
        dict set found $net $pin
      }
    }
    close $channel
    if {![dict size $found]} {
      error "check_antennas counts $count violations, but $report names no net"
    }
  }
  return $found
}

# Route the round, then give each net that breaks an antenna rule the nearest free spare diode and route again
proc finish_metal_round {{antenna_rounds 3}} {
  set block [ord::get_db_block]
  drop_unread_nets

  # An SRAM pin or SRAM load that the change moved to another net takes back the diode that its old net
  # keeps beside it, else the nearest free spare diode
  rehome_macro_diodes reconnect
  set ::diodes {}
  foreach pin [unprotected_macro_pins] {
    lassign $pin net iterm x y
    set diode [nearest_spare $::env(ANTENNA_CELL) [list $x $y]]
    reconnect [$diode findITerm A] $net
    lappend ::diodes [list [$diode getName] [$net getName]]
    puts "SRAM pin diodes: [$diode getName] joins [$net getName],\
      [microns [distance [centre $diode] [list $x $y]]] um from [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  route_touched
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [antenna_violations]
    if {![dict size $violations]} {
      break
    }
    global_route -start_incremental
    set ::touched [dict create]
    dict for {name pin} $violations {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "the antenna report names $name, which is no net of the database"
      }
      set inst NULL
      if {[regexp {^(.*)/[^/]+$} $pin -> inst_name]} {
        set inst [$block findInst $inst_name]
      }
      if {$inst eq "NULL"} {
        set inst [[lindex [$net getITerms] 0] getInst]
      }
      set point [centre $inst]
      set diode [nearest_spare $::env(ANTENNA_CELL) $point]
      reconnect [$diode findITerm A] $net
      lappend ::diodes [list [$diode getName] [$net getName]]
      puts "Antenna round $round: [$diode getName] joins [$net getName], [microns [distance [centre $diode] $point]] um from $pin"
    }
    route_touched
  }
  set ::antenna_violations [dict size [antenna_violations]]
  if {$::antenna_violations} {
    puts "Antenna violations remain on $::antenna_violations nets after [expr {$round - 1}] rounds of spare diodes,\
      see $::env(REPORTS)/eco_antenna.rpt"
  }
  puts "Round: $::routing_violations routing violations and $::antenna_violations antenna violations left"
  check_macro_diodes
  check_cells_held
  check_supply_pins
}

# Spares that a change took, one a line with their master and uses
proc write_spare_report {path uses} {
  set merged [dict create]
  foreach use $uses {
    lassign $use name purpose
    dict lappend merged $name $purpose
  }
  set channel [open $path w]
  puts $channel [format "%-22s %-18s %s" spare master use]
  dict for {name purposes} $merged {
    set inst [[ord::get_db_block] findInst $name]
    puts $channel [format "%-22s %-18s %s" $name [[$inst getMaster] getName] [join $purposes ", "]]
  }
  close $channel
  puts "Wrote $path, [dict size $merged] spares"
}
