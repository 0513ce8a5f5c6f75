# ECO 2: margin register of the best-candidate hold
source flow/common.tcl
source flow/reroute.tcl
load_stage $::env(ECO_START) {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8
start_round

# Read the plan of new registers, copied gates and rewired pins
set plan {}
set channel [open $::env(ECO_PLAN)]
while {[gets $channel line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend plan [regexp -all -inline {\S+} $line]
  }
}
close $channel
puts "Plan: [llength $plan] lines from $::env(ECO_PLAN)"

# Find the database net of an existing signal, by name or by a driver that carries it
proc resolve {tokens} {
  set block $::block
  foreach token $tokens {
    set kind [string range $token 0 1]
    set value [string range $token 2 end]
    set net NULL
    switch -- $kind {
      n: {
        set net [$block findNet $value]
        if {$net eq "NULL"} {
          set net [$block findNet ${value}_net]
        }
      }
      d: {
        regexp {^(.*):([^:]+)$} $value -> name pin
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
          set net [[$inst findITerm $pin] getNet]
        }
      }
      p: {
        set bterm [$block findBTerm $value]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        }
      }
    }
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net in the database carries the signal $tokens"
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets that carry the same signal through buffers that repair added
proc equivalents {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $found} {
          lappend found $output
        }
      }
    }
  }
  return $found
}

# Pick the copy of a signal with a load nearest to a point and room for one more load
proc nearest_net {nets x y} {
  set best {}
  foreach net $nets {
    if {[load_count $net] >= $::fanout_limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {[llength $best]} {
    return [lindex $best 1]
  }

  # Every copy is full, so a buffer takes over the nearest load and serves the new one too
  set best {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [center [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $net $iterm]
      }
    }
  }
  lassign $best distance net load
  set name eco2_buffer_[incr ::buffers]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $buffer setLocation {*}[center [$load getInst]]
  $buffer setPlacementStatus PLACED
  $load disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $load connect $output
  puts "Every copy of [$net getName] is full: $name takes over [[$load getInst] getName]"
  return $output
}
set buffers 0

# Clock leaves under a clock root: nets that reach register clock pins
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Scan twins of the flops that synthesis gives
array set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Create the new registers and gates, unplaced for now
set created {}
set registers {}
foreach entry $plan {
  lassign $entry kind name master
  if {$kind ni {cell register}} {
    continue
  }
  if {[$block findInst $name] ne "NULL"} {
    error "the database already has an instance $name"
  }
  if {$kind eq "register"} {
    if {![info exists scan_twin($master)]} {
      error "register $name is a $master, which has no scan twin"
    }
    set master $scan_twin($master)
    lappend registers $name
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name of $master"
  }
  dict set created $name $inst
}
puts "Created [llength $registers] registers and [expr {[dict size $created] - [llength $registers]}] gates"

# Resolve the signals and note where each new cell connects
set touched [dict create]
set anchors [dict create]
set neighbours [dict create]
set connections {}
foreach entry $plan {
  lassign $entry kind name pin reference
  if {$kind ne "pin"} {
    continue
  }
  set arguments [lrange $entry 4 end]
  if {[dict exists $created $name]} {
    set inst [dict get $created $name]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the plan rewires $name, which the database lacks"
    }
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  switch -- $reference {
    signal {
      set net [resolve $arguments]
      lappend connections [list $inst $iterm signal $net]
      if {[dict exists $created $name] && $pin ne "RESET_B"} {
        set points {}
        foreach other [$net getITerms] {
          lappend points [center [$other getInst]]
        }
        dict lappend anchors $name {*}[lrange $points 0 7]
      }
    }
    net {
      lappend connections [list $inst $iterm net [lindex $arguments 0]]
      dict lappend neighbours [lindex $arguments 0] $name
    }
    clock {
      lappend connections [list $inst $iterm clock [resolve $arguments]]
    }
    const {
      lappend connections [list $inst $iterm const [lindex $arguments 0]]
    }
    default {
      error "unknown reference $reference in the plan"
    }
  }
}

# Hang each new register on the nearest clock leaf with room, among that leaf's sinks
# The tree keeps its buffers, so a register sits by its leaf and its data wires run to it instead.
proc mean {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set positions [dict create]
set fixed [dict create]
foreach connection $connections {
  lassign $connection inst iterm kind value
  if {$kind ne "clock"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $anchors $name]} {
    error "no data connection places register $name"
  }
  lassign [mean [dict get $anchors $name]] x y
  set leaves {}
  foreach leaf [clock_leaves $value] {
    if {[load_count $leaf] < $fanout_limit} {
      lappend leaves $leaf
    }
  }
  if {![llength $leaves]} {
    error "no leaf of [$value getName] has room for $name"
  }
  set leaf [nearest_net $leaves $x $y]
  set sinks {}
  foreach other [$leaf getITerms] {
    if {[$other isInputSignal]} {
      lappend sinks [center [$other getInst]]
    }
  }
  puts "$name joins clock leaf [$leaf getName] ([load_count $leaf] loads before)"
  $iterm connect $leaf
  dict set touched [$leaf getName] $leaf
  dict set positions $name [mean $sinks]
  dict set fixed $name 1
}

# Place the new gates where their connections pull them, the registers and existing cells held
dict for {id members} $neighbours {
  foreach member $members {
    if {![dict exists $created $member]} {
      dict lappend anchors "net $id" [center [$block findInst $member]]
    }
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  dict for {name inst} $created {
    if {[dict exists $fixed $name]} {
      continue
    }
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    dict for {id members} $neighbours {
      if {$name ni $members} {
        continue
      }
      foreach member $members {
        if {$member ne $name && [dict exists $positions $member]} {
          lappend points [dict get $positions $member]
        }
      }
      if {[dict exists $anchors "net $id"]} {
        lappend points {*}[dict get $anchors "net $id"]
      }
    }
    if {[llength $points]} {
      dict set positions $name [mean $points]
    }
  }
}
dict for {name inst} $created {
  if {![dict exists $positions $name]} {
    error "no connection places $name"
  }
  $inst setLocation {*}[dict get $positions $name]
  $inst setPlacementStatus PLACED
}

# Dead cells before the change, which the sweep leaves alone
proc dead_cells {} {
  set dead {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|sighold|antenna|fill|decap)} $master]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        set live 1
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
          set live 1
        }
      }
    }
    if {!$live} {
      lappend dead $inst
    }
  }
  return $dead
}
set dead_before [lmap inst [dead_cells] {$inst getName}]

# Connect the new cells and rewire the changed register pins
set new_nets [dict create]
foreach connection $connections {
  lassign $connection inst iterm kind value
  if {$kind eq "clock"} {
    continue
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  lassign [center $inst] x y
  switch -- $kind {
    net {
      if {![dict exists $new_nets $value]} {
        dict set new_nets $value [odb::dbNet_create $block eco2_net_$value]
      }
      set net [dict get $new_nets $value]
    }
    signal {
      if {[$iterm isOutputSignal]} {
        # Take the net over from the tie that drove it
        foreach driver [$value getITerms] {
          if {[$driver isOutputSignal]} {
            puts "[[$driver getInst] getName] gives [$value getName] to [$inst getName]"
            [$driver getInst] setDoNotTouch 0
            $driver disconnect
          }
        }
        $value setDoNotTouch 0
        set net $value
      } else {
        set net [nearest_net [equivalents $value] $x $y]
      }
    }
    const {
      set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set ties {}
      foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] getName] eq $master && ![$candidate isDoNotTouch]} {
          set tie_net [[$candidate findITerm [expr {$value ? "L_HI" : "L_LO"}]] getNet]
          if {$tie_net ne "NULL"} {
            lappend ties $tie_net
          }
        }
      }
      set net [nearest_net $ties $x $y]
    }
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# Join the new registers to scan: enable from the nearest copy of scan_en, data into the nearest chain
set scan_enable [[$block findBTerm scan_en] getNet]
foreach name $registers {
  set inst [dict get $created $name]
  lassign [center $inst] x y
  [$inst findITerm SCE] connect [nearest_net [equivalents $scan_enable] $x $y]
}

# Follow a scan path from a flop to the next flop or to a scan output port
proc next_in_chain {flop} {
  set pending [list [[$flop findITerm Q] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_and2_* $master] && [string match scan_out_*_gate [$inst getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  error "the scan path after [$flop getName] ends nowhere"
}

proc chain_of {flop} {
  for {set steps 0} {$steps < 100000} {incr steps} {
    lassign [next_in_chain $flop] kind target
    if {$kind eq "port"} {
      regexp {\[(\d+)\]} $target -> chain
      return $chain
    }
    set flop $target
  }
  error "the chain after [$flop getName] does not end"
}

# Insert the new registers ahead of the nearest scan flop of a core chain
if {[llength $registers]} {
  set sum_x 0
  set sum_y 0
  foreach name $registers {
    lassign [center [dict get $created $name]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $registers]}]
  set y [expr {$sum_y / [llength $registers]}]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[dict exists $created [$inst getName]] || [$inst findITerm SCD] eq "NULL"
        || [[$inst findITerm SCD] getNet] eq "NULL"} {
      continue
    }
    lassign [center $inst] flop_x flop_y
    lappend candidates [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $inst]
  }
  set host ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set chain [chain_of [lindex $candidate 1]]
    if {$chain < $::env(SCAN_CHAINS_CORE)} {
      set host [lindex $candidate 1]
      break
    }
  }
  if {$host eq ""} {
    error "no scan flop of a core chain found"
  }
  puts "Inserting [llength $registers] registers into chain $chain ahead of [$host getName]"

  # Order the registers as a path that ends next to the host
  lassign [center $host] path_x path_y
  set left [lmap name $registers {dict get $created $name}]
  set order {}
  while {[llength $left]} {
    set best {}
    foreach inst $left {
      lassign [center $inst] inst_x inst_y
      set distance [expr {abs($inst_x - $path_x) + abs($inst_y - $path_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
    set inst [lindex $best 1]
    set order [linsert $order 0 $inst]
    set left [lsearch -all -inline -not -exact $left $inst]
    lassign [center $inst] path_x path_y
  }
  set scan_data [[$host findITerm SCD] getNet]
  dict set touched [$scan_data getName] $scan_data
  [$host findITerm SCD] disconnect
  foreach inst $order {
    [$inst findITerm SCD] connect $scan_data
    set scan_data [[$inst findITerm Q] getNet]
  }
  [$host findITerm SCD] connect $scan_data

  # Write the chain report of the ECO revision
  set input [open $::env(ECO_CHAINS_START)]
  set output [open $::env(ECO_CHAINS) w]
  while {[gets $input line] >= 0} {
    if {[regexp {^(\d+)(\s+)(\S+)(\s+)(\d+)(\s+)(\S+) (\S+)$} $line -> number gap1 clock gap2 flops gap3 first last]
        && $number == $chain} {
      if {$first eq [$host getName]} {
        set first [[lindex $order 0] getName]
      }
      set line [format "%-6d %-9s %7d  %s %s" $number $clock [expr {$flops + [llength $order]}] $first $last]
    }
    puts $output $line
  }
  close $input
  close $output
  puts "Wrote $::env(ECO_CHAINS)"
} else {
  file copy -force $::env(ECO_CHAINS_START) $::env(ECO_CHAINS)
}

# Sweep the gates that the change left without loads, ties included
set swept 0
while {1} {
  set dead {}
  foreach inst [dead_cells] {
    if {[$inst getName] ni $dead_before} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
        dict set touched [$net getName] $net
      }
    }
    puts "Sweeping [$inst getName] ([[$inst getMaster] getName])"
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr swept

    # Remove the diodes and the net once nothing drives or reads it
    foreach net $nets {
      set drivers 0
      set diodes {}
      foreach iterm [$net getITerms] {
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          lappend diodes [$iterm getInst]
        } elseif {[$iterm isOutputSignal]} {
          incr drivers
        }
      }
      if {!$drivers && ![llength [$net getBTerms]]} {
        foreach diode $diodes {
          odb::dbInst_destroy $diode
          incr swept
        }
      }
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "Swept $swept dead cells"
global_connect

# Size and buffer the new cells, then legalize and reroute
repair_new_cells
set nets {}
dict for {name net} $touched {
  if {[$block findNet $name] ne "NULL"} {
    lappend nets $net
  }
}
finish_round $nets
write_result $::env(ECO_RESULT)

# Name the cells of ECO 2's starting database for the second round, whose repair must leave them as they are
set channel [open $::env(ECO_RESULT)_base_cells.txt w]
puts $channel [join [dict keys $::round_cells] "\n"]
close $channel
