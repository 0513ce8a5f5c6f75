# Clock leaves of the routed tree

# Latest arrival of clk_core at a pin at the slow corner
proc slow_arrival {pin} {
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock path_corner edge
    if {$clock eq "clk_core" && $edge eq "rise" && $path_corner eq "slow"} {
      lappend found $time
    }
  }
  return [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] : ""}]
}

# Latest arrival of clk_core at the registers, clock gates apart
proc register_latest {} {
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    if {[string match sg13g2_*lgcp* [get_name [[$pin instance] cell]]]} {
      continue
    }
    set time [slow_arrival $pin]
    if {$time ne "" && $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

# Centre of an instance, in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock buffers among the loads of a net, with the number of sinks each drives
proc child_buffers {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set sinks [expr {[llength [[$out getNet] getITerms]] - 1}]
    if {$sinks > 0} {
      lappend children [list $inst $sinks]
    }
  }
  return $children
}

# Hang the far register sinks of an inner tree net on a leaf
# In run 013 the two clock pins over the limit, u_search.candidate_capture[0][18] and [1][18], were direct loads
# of clkbuf_5_29_0_u_search.gated_clk, which also drives three leaf buffers some 550 um away beside them. They
# see the slew at the far end of that net, one buffer ahead of their neighbours on the leaves. Each such pin
# joins the nearest leaf of the same net that has fewer than LEAF_SINKS_MAX loads, within 100 um; where none
# has, a new buffer of the leaves' size beside the pins drives them. The leaves stay at LEAF_SINKS_MAX loads or
# fewer, so that a late change can hang two flops on any of them under the fanout limit of 8. Either way they arrive as their neighbours
# do, and the inner net keeps its length.
proc hang_on_leaf {net far children} {
  set block [ord::get_db_block]
  set reach [expr {100 * [$block getDbUnitsPerMicron]}]
  set rest {}
  foreach iterm $far {
    lassign [inst_centre [$iterm getInst]] x y
    set best ""
    set best_distance $reach
    foreach child $children {
      lassign $child inst sinks
      if {[llength [child_buffers [[$inst findITerm X] getNet]]]} {
        continue
      }
      lassign [inst_centre $inst] child_x child_y
      set distance [expr {abs($x - $child_x) + abs($y - $child_y)}]
      if {$sinks < $::env(LEAF_SINKS_MAX) && $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend rest $iterm
      continue
    }
    set leaf_net [[$best findITerm X] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    lappend ::split_nets $leaf_net
    set index [lsearch -index 0 $children $best]
    lset children $index 1 [expr {[lindex $children $index 1] + 1}]
    puts [format "Clock pin %s/%s moved from %s to the leaf %s, %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  if {[llength $rest]} {
    set master [[lindex $children 0 0] getMaster]
    set sum_x 0
    set sum_y 0
    foreach iterm $rest {
      lassign [inst_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "[$net getName]_leaf"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set stem $name
    for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
      set name ${stem}_$index
    }
    set leaf [odb::dbInst_create $block $master $name]
    $leaf setLocation [expr {$sum_x / [llength $rest]}] [expr {$sum_y / [llength $rest]}]
    $leaf setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $output
    foreach iterm $rest {
      $iterm disconnect
      $iterm connect $output
    }
    puts "Clock net [$net getName]: a new leaf $name ([$master getName]) drives [llength $rest] far sinks"
  }
  lappend ::split_nets $net
  sta::worst_slack_cmd max
}

# Hang the registers that arrive before a floor on a leaf of their net
# A register that the tree builder left on an inner net arrives one buffer ahead of its neighbours on the
# leaves. In run 014 five such registers of u_xprod and u_search were the earliest sinks at the slow corner
# (1.896 ns against a register mean of 2.186 ns) and set the skew. Registers early on a leaf of their own
# are listed and left as they are.
proc hang_early_registers {floor} {
  set early [dict create]
  set listed 0
  foreach pin [all_registers -clock_pins] {
    set master [get_name [[$pin instance] cell]]
    if {[string match sg13g2_*lgcp* $master] || [string match RM_IHPSG13_* $master]} {
      continue
    }
    set time [slow_arrival $pin]
    if {$time eq "" || $time >= $floor} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![llength [child_buffers $net]]} {
      puts [format "Clock pin %s at %.3f ns, on a leaf; left as it is" [get_full_name $pin] [expr {$time * 1e9}]]
      incr listed
      continue
    }
    dict lappend early [$net getName] $iterm
  }
  set hung 0
  dict for {name iterms} $early {
    set net [[ord::get_db_block] findNet $name]
    hang_on_leaf $net $iterms [child_buffers $net]
    incr hung [llength $iterms]
  }
  puts "Early registers: $hung hung on leaves of [dict size $early] inner nets, $listed early on leaves"
}
