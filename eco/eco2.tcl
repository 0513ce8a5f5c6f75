# ECO 2: margin register on spare cells
source flow/common.tcl
source flow/reroute.tcl
source flow/clock_leaves.tcl
source eco/spares.tcl
load_stage $::env(ECO_START) {slow}
set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8
set flop_master sg13g2_sdfrbpq_1

# Read the plan of registers, gates and rewired pins
set plan {}
set channel [open $::env(ECO_PLAN)]
while {[gets $channel line] >= 0} {
  if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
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

# Nets that carry the same signal through buffers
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

# Pins of the copies of a signal that have room for one more load
proc copy_points {nets} {
  set points {}
  foreach net $nets {
    if {[load_count $net] < $::fanout_limit} {
      foreach iterm [$net getITerms] {
        lappend points [centre [$iterm getInst]]
      }
    }
  }
  return $points
}

proc nearest_gap {point points} {
  set best ""
  foreach other $points {
    set gap [distance $point $other]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

# Check each cell of the plan against the spares before anything changes
set elements [dict create]
set registers {}
foreach entry $plan {
  lassign $entry kind name master
  switch -- $kind {
    register - cell {}
    pin {
      continue
    }
    default {
      error "unknown line in the plan: $entry"
    }
  }
  if {$kind eq "register"} {
    # A register may still name the plain flop that synthesis gave, whose scan twin the spare flops are
    if {$master eq "sg13g2_dfrbpq_1"} {
      set master $flop_master
    }
    if {$master ne $flop_master} {
      error "register $name is a $master, and the spare flops are $flop_master"
    }
    lappend registers $name
  }
  if {[dict exists $elements $name] || [$block findInst $name] ne "NULL"} {
    error "the plan names $name twice or as a cell that the database already has"
  }
  dict set elements $name $master
}
set needs [dict create]
dict for {name master} $elements {
  dict lappend needs $master $name
}
set spares_of [dict create]
set short {}
dict for {master names} $needs {
  dict set spares_of $master [free_spares $master]
  set have [llength [dict get $spares_of $master]]
  if {!$have} {
    lappend short "[llength $names] $master (no spare of that master, first [lindex $names 0])"
  } elseif {$have < [llength $names]} {
    lappend short "[llength $names] $master ($have free spares)"
  }
}
if {[llength $short]} {
  error "the base has too few spares for the plan: [join $short {, }]"
}
puts "Spares: [dict size $elements] cells of the plan on [dict size $needs] masters, each with enough free spares"

# Resolve the plan's pins against the start database
set connections {}
foreach entry $plan {
  lassign $entry kind name pin reference
  if {$kind ne "pin"} {
    continue
  }
  set arguments [lrange $entry 4 end]
  if {[dict exists $elements $name]} {
    set mterm [[$db findMaster [dict get $elements $name]] findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "$name ([dict get $elements $name]) has no pin $pin"
    }
    set output [expr {[$mterm getIoType] eq "OUTPUT"}]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "the plan rewires $name/$pin, which the database lacks"
    }
    set output [[$inst findITerm $pin] isOutputSignal]
  }
  switch -- $reference {
    signal - clock {
      set value [resolve $arguments]
    }
    net {
      set value [lindex $arguments 0]
    }
    const {
      set value [lindex $arguments 0]
      if {$value ni {0 1}} {
        error "the plan ties $name/$pin to $value"
      }
    }
    default {
      error "unknown reference $reference in the plan"
    }
  }
  lappend connections [list $name $pin $reference $value $output]
}

# Clock leaves under a clock root: nets of a buffer that drive register clock pins and no further buffer
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
        incr buffers
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks && !$buffers && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Measure each leaf's latest register at the slow corner on the start's extraction
set arrivals [dict create]
set latest ""
if {[info exists ::env(ECO_START_SPEF)]} {
  read_spef -corner slow $::env(ECO_START_SPEF)
  set ::clock_tree_built 1
  read_constraints func
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins] {
    set time [slow_arrival $pin]
    if {$time eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $arrivals [$net getName]] || $time > [dict get $arrivals [$net getName]]} {
      dict set arrivals [$net getName] $time
    }
  }
  set latest [register_latest]
  puts [format "Latest register of clk_core at %.3f ns at the slow corner" [expr {$latest * 1e9}]]
} else {
  puts "No extraction of the start given: clock leaves are chosen by distance alone"
}

# Leaves with room, each with its pins and whether it arrives 30 ps or more before the latest register
# A flop on a leaf makes the leaf slower by its load, so an early leaf keeps the skew where it is.
set leaf_info [dict create]
foreach connection $connections {
  lassign $connection name pin reference value
  if {$reference ne "clock" || [dict exists $leaf_info [$value getName]]} {
    continue
  }
  set leaves {}
  foreach leaf [clock_leaves $value] {
    if {[load_count $leaf] + 1 < $fanout_limit} {
      set early [expr {$latest ne "" && [dict exists $arrivals [$leaf getName]]
        && [dict get $arrivals [$leaf getName]] <= $latest - 30e-12}]
      set points [lmap iterm [$leaf getITerms] {centre [$iterm getInst]}]
      lappend leaves [list $leaf $early $points]
    }
  }
  if {![llength $leaves]} {
    error "no leaf under [$value getName] has room for another flop"
  }
  set early_count [llength [lsearch -all -index 1 $leaves 1]]
  puts "Clock [$value getName]: [llength $leaves] leaves with room, $early_count of them early"
  dict set leaf_info [$value getName] $leaves
}

# Terms of each cell's placement cost: a point set whose nearest point counts, or a net of the plan
# A reset reaches every register of the block, so its pin does not pull a spare.
set terms [dict create]
set members [dict create]
set fixed [dict create]
foreach connection $connections {
  lassign $connection name pin reference value output
  set element [dict exists $elements $name]
  switch -- $reference {
    signal {
      if {!$element || $pin eq "RESET_B"} {
        continue
      }
      if {$output} {
        set points {}
        foreach iterm [$value getITerms] {
          if {[$iterm isInputSignal]} {
            lappend points [centre [$iterm getInst]]
          }
        }
      } else {
        set copies [equivalents $value]
        set points [copy_points $copies]
        if {![llength $points]} {
          set points [lmap iterm [concat {*}[lmap net $copies {$net getITerms}]] {centre [$iterm getInst]}]
        }
      }
      dict lappend terms $name [list points $points]
    }
    clock {
      set leaves [dict get $leaf_info [$value getName]]
      if {[lsearch -index 1 $leaves 1] >= 0} {
        set leaves [lsearch -all -inline -index 1 $leaves 1]
      }
      dict lappend terms $name [list points [concat {*}[lmap leaf $leaves {lindex $leaf 2}]]]
    }
    net {
      if {$element} {
        dict lappend members $value $name
        dict lappend terms $name [list net $value]
      } else {
        dict lappend fixed $value [centre [$block findInst $name]]
      }
    }
  }
}

# Cost of a cell of the plan at a point, from the spares chosen so far
proc cost {name point} {
  set total 0
  if {![dict exists $::terms $name]} {
    return 0
  }
  foreach term [dict get $::terms $name] {
    lassign $term kind value
    if {$kind eq "points"} {
      if {[llength $value]} {
        incr total [nearest_gap $point $value]
      }
      continue
    }
    set others [expr {[dict exists $::fixed $value] ? [dict get $::fixed $value] : {}}]
    foreach member [dict get $::members $value] {
      if {$member ne $name && [dict exists $::chosen $member]} {
        lappend others [centre [dict get $::chosen $member]]
      }
    }
    if {[llength $others]} {
      set sum 0
      foreach other $others {
        incr sum [distance $point $other]
      }
      incr total [expr {$sum / [llength $others]}]
    }
  }
  return $total
}

# Give a cell the free spare of its master at the lowest cost
proc choose {name} {
  set taken {}
  dict for {other inst} $::chosen {
    if {$other ne $name} {
      lappend taken $inst
    }
  }
  set best ""
  foreach inst [dict get $::spares_of [dict get $::elements $name]] {
    if {$inst in $taken} {
      continue
    }
    set value [cost $name [centre $inst]]
    if {$best eq "" || $value < $best_value} {
      set best $inst
      set best_value $value
    }
  }
  dict set ::chosen $name $best
  return $best_value
}

# Choose greedily, cells with the most fixed connections first, then improve each choice in turn
set order {}
dict for {name master} $elements {
  set anchored 0
  if {[dict exists $terms $name]} {
    foreach term [dict get $terms $name] {
      lassign $term kind value
      if {$kind eq "points" || [dict exists $fixed $value]} {
        incr anchored
      }
    }
  }
  lappend order [list $name $anchored]
}
set order [lmap item [lsort -integer -decreasing -index 1 $order] {lindex $item 0}]
set chosen [dict create]
foreach name $order {
  choose $name
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set total 0
  foreach name $order {
    incr total [choose $name]
  }
  puts "Spare choice, pass $pass: total cost [microns $total] um"
}

# Dead cells before the change, which the sweep leaves alone
proc dead_cells {} {
  set dead {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|sighold|antenna|fill|decap)} $master]
        || [string match spare_* [$inst getName]]} {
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

# Pick the copy of a signal nearest to a point that has room for one more load
# Where every copy is full, a spare buffer beside the point takes over the copy's nearest load and serves
# the new one too, so that the copy keeps its count.
proc copy_with_room {net point} {
  set copies [equivalents $net]
  set best ""
  foreach copy $copies {
    if {[load_count $copy] >= $::fanout_limit} {
      continue
    }
    set gap [nearest_gap $point [lmap iterm [$copy getITerms] {centre [$iterm getInst]}]]
    if {$best eq "" || $gap < $best_gap} {
      set best $copy
      set best_gap $gap
    }
  }
  if {$best ne ""} {
    return $best
  }
  set buffer [nearest_spare sg13g2_buf_4 $point]
  set best ""
  foreach copy $copies {
    foreach iterm [$copy getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set gap [distance [centre $buffer] [centre [$iterm getInst]]]
      if {$best eq "" || $gap < $best_gap} {
        set best $iterm
        set best_gap $gap
        set best_copy $copy
      }
    }
  }
  set output [new_net eco2_split]
  reconnect $best $output
  reconnect [$buffer findITerm X] $output
  reconnect [$buffer findITerm A] $best_copy
  lappend ::uses [list [$buffer getName] "buffer of [$best_copy getName] for [[$best getInst] getName] and the plan"]
  puts "Every copy of [$net getName] is full: [$buffer getName] takes over [[$best getInst] getName]"
  return $output
}
set uses {}

# Connect the spares and rewire the changed pins
start_metal_round
set new_nets [dict create]
foreach connection $connections {
  lassign $connection name pin reference value output
  if {$reference eq "net" && ![dict exists $new_nets $value]} {
    if {[$block findNet eco2_net_$value] ne "NULL"} {
      error "the database already has a net eco2_net_$value"
    }
    dict set new_nets $value [odb::dbNet_create $block eco2_net_$value]
  }
}
foreach name $order {
  lappend uses [list [[dict get $chosen $name] getName] "$name of the plan"]
}
foreach connection $connections {
  lassign $connection name pin reference value output
  set inst [expr {[dict exists $elements $name] ? [dict get $chosen $name] : [$block findInst $name]}]
  set iterm [$inst findITerm $pin]
  switch -- $reference {
    net {
      reconnect $iterm [dict get $new_nets $value]
    }
    signal {
      if {$output} {
        # Take the net over from the cell that drove it
        foreach driver [drivers $value] {
          puts "[[$driver getInst] getName] gives [$value getName] to [$inst getName] ($name)"
          reconnect $driver NULL
        }
        reconnect $iterm $value
      } else {
        reconnect $iterm [copy_with_room $value [centre $inst]]
      }
    }
    const {
      if {$value} {
        set tie [nearest_spare sg13g2_tiehi [centre $inst]]
        set high [odb::dbNet_create $block eco2_high_[$tie getName]]
        reconnect [$tie findITerm L_HI] $high
        reconnect $iterm $high
        lappend uses [list [$tie getName] "high tie for $name/$pin"]
      } else {
        tie_off $iterm
      }
    }
  }
}

# Hang each flop on the nearest leaf of its clock with room, early leaves first
set leaves_used [dict create]
foreach connection $connections {
  lassign $connection name pin reference value
  if {$reference ne "clock"} {
    continue
  }
  set flop [dict get $chosen $name]
  set point [centre $flop]
  set best ""
  foreach leaf [dict get $leaf_info [$value getName]] {
    lassign $leaf net early points
    if {[load_count $net] + 1 >= $fanout_limit} {
      continue
    }
    # A late leaf counts 200 um further away
    set gap [expr {[nearest_gap $point $points] + ($early ? 0 : 200 * [$block getDbUnitsPerMicron])}]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
      set best_early $early
    }
  }
  if {$best eq ""} {
    error "no leaf of [$value getName] has room for $name"
  }
  set before [load_count $best]
  reconnect [$flop findITerm $pin] $best
  set arrival [expr {[dict exists $arrivals [$best getName]] ?
    [format "%.3f ns" [expr {[dict get $arrivals [$best getName]] * 1e9}]] : "not measured"}]
  puts "[$flop getName] ($name) joins clock leaf [$best getName]: $before loads before, latest sink $arrival,\
    [expr {$best_early ? "early" : "not early"}]"
  lappend uses [list [$flop getName] "clock from [$best getName]"]
}

# Join the flops to scan: enable from the nearest copy of scan_en with room
set scan_enable [[$block findBTerm scan_en] getNet]
set flops [lmap name $registers {dict get $chosen $name}]
foreach flop $flops {
  reconnect [$flop findITerm SCE] [copy_with_room $scan_enable [centre $flop]]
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

# Insert the flops ahead of the nearest scan flop of a core chain
if {[llength $flops]} {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"
        || [[$inst findITerm SCD] getNet] eq "NULL"} {
      continue
    }
    lappend candidates [list [distance [centre $inst] $middle] $inst]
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
  puts "Inserting [llength $flops] flops into chain $chain ahead of [$host getName]"

  # Order the flops as a path that ends next to the host
  set path_point [centre $host]
  set left $flops
  set path {}
  while {[llength $left]} {
    set best ""
    foreach flop $left {
      set gap [distance [centre $flop] $path_point]
      if {$best eq "" || $gap < $best_gap} {
        set best $flop
        set best_gap $gap
      }
    }
    set path [linsert $path 0 $best]
    set left [lsearch -all -inline -not -exact $left $best]
    set path_point [centre $best]
  }
  set scan_data [[$host findITerm SCD] getNet]
  reconnect [$host findITerm SCD] NULL
  foreach flop $path {
    reconnect [$flop findITerm SCD] $scan_data
    set scan_data [[$flop findITerm Q] getNet]
  }
  reconnect [$host findITerm SCD] $scan_data

  # Write the chain report of the ECO revision
  set input [open $::env(ECO_CHAINS_START)]
  set output [open $::env(ECO_CHAINS) w]
  while {[gets $input line] >= 0} {
    if {[regexp {^(\d+)(\s+)(\S+)(\s+)(\d+)(\s+)(\S+) (\S+)$} $line -> number gap1 clock gap2 count gap3 first last]
        && $number == $chain} {
      if {$first eq [$host getName]} {
        set first [[lindex $path 0] getName]
      }
      set line [format "%-6d %-9s %7d  %s %s" $number $clock [expr {$count + [llength $path]}] $first $last]
    }
    puts $output $line
  }
  close $input
  close $output
  puts "Wrote $::env(ECO_CHAINS)"
} else {
  file copy -force $::env(ECO_CHAINS_START) $::env(ECO_CHAINS)
}


# Buffer each net that a spare of the plan drives to more than three loads or over more than 200 um
# The flops' outputs are counted with the scan path that they now carry. The widest nets go first, since the
# spare buffers near the plan's gates run out.
set heavy_loads 3
set heavy_span [expr {200 * [$block getDbUnitsPerMicron]}]
set heavy {}
foreach name $order {
  foreach iterm [[dict get $chosen $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    puts "[$net getName] from [[$iterm getInst] getName] ($name): [load_count $net] loads over\
      [microns [span $net]] um"
    if {[load_count $net] > $heavy_loads || [span $net] > $heavy_span} {
      lappend heavy [list $net [load_count $net] [span $net]]
    }
  }
}
foreach entry [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 $heavy]] {
  lappend uses {*}[buffer_net [lindex $entry 0]]
}

# Sweep the gates that the change left without loads, ties included: outputs open, inputs on spare ties
# The swept cells stay in their places, as every cell of the base does.
set swept {}
while {1} {
  set dead {}
  foreach inst [dead_cells] {
    if {[$inst getName] ni $dead_before && [$inst getName] ni $swept} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    puts "Sweeping [$inst getName] ([[$inst getMaster] getName])"
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        reconnect $iterm NULL
      } else {
        tie_off $iterm
      }
    }
    lappend swept [$inst getName]
  }
}
puts "Swept [llength $swept] cells"

# Tie off the diodes of nets that lost their driver
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [drivers $net]] || [llength [$net getBTerms]] || ![load_count $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      error "net $name lost its driver but still drives [[$iterm getInst] getName]"
    }
    tie_off $iterm
  }
}

# Every input of a spare that the change took must have left its tie
foreach use $uses {
  set inst [$block findInst [lindex $use 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_low_* [[$iterm getNet] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is still tied low after the change"
    }
  }
}

finish_metal_round
write_result $::env(ECO_RESULT)
foreach diode $diodes {
  lappend uses [list [lindex $diode 0] "antenna diode on [lindex $diode 1]"]
}
write_spare_report $::env(REPORTS)/spares.txt $uses
