# Clock tree of clk_core by plan
#
# The tree is built level by level from the placement, with no delay chains:
#
#   clk_core pin -> spine -> trunk -> regional taps -> clock gate or free driver -> leaf buffers -> registers
#
# Every register reaches its clock through the same stages. A clock gate never drives registers: it drives
# up to 8 leaf buffers. The free registers get a stage in the same place, an sg13g2_buf_1, whose output
# stage matches the gate's to within 16 ps at every corner into the same load (the gate's output stage is a
# buf_1 with a latch in front). A bank that needs more than 8 leaves takes clones of its gate, with the same
# enable and test enable, each serving one compact part of the bank.
#
# Sinks are grouped by recursive bisection of their placed positions along the longer side. Registers in
# a pin channel between facing SRAMs are grouped only with registers of the same channel, so that no clock
# net runs from one channel into another or over the macros.

namespace eval plan {
  variable micron 1000
  variable units {u_mixer u_search u_top8 u_regs u_ring_port}
  variable count 0
}

# Register sinks a leaf near the units that take late changes, and elsewhere (fanout limit of 8)
proc plan::leaf_size {name} {
  if {[lindex [split $name .] 0] in $::plan::units} {
    return $::env(LEAF_SINKS_MAX)
  }
  return 8
}

# Centre of an instance in database units
proc plan::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of items {payload x y} into groups of at most size items, compact in space, each within a box
# of span um of half perimeter where one is given
# Each cut lies across the longer side of the group's bounding box and leaves whole groups on each side.
proc plan::bisect {items size {span 0}} {
  set n [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$span > 0 && $width + $height > $span * $::plan::micron}]
  if {$n <= 1 || ($n <= $size && !$wide)} {
    return [list $items]
  }
  set groups [expr {max(2, ($n + $size - 1) / $size)}]
  set cut [expr {int(round(double($n) * ($groups / 2) / $groups))}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  return [concat [plan::bisect [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [plan::bisect [lrange $sorted $cut end] $size $span]]
}

# Split items into about parts groups of equal size
proc plan::split_into {items parts} {
  set size [expr {([llength $items] + $parts - 1) / $parts}]
  return [plan::bisect $items $size]
}

# Mean position of items {payload x y}
proc plan::mean {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Sort items into lists by pin channel (-1 outside every channel)
proc plan::by_channel {items channels} {
  set found [dict create]
  foreach item $items {
    dict lappend found [channel_at [lindex $item 1] [lindex $item 2] $channels] $item
  }
  return $found
}

# Smallest buffer whose drive covers the load, from the kit's tables at the slow corner: each of these
# reaches about 0.15 ns of output slew at the load given (buf_2 40 fF, buf_4 80 fF, buf_8 160 fF, buf_16 320 fF)
proc plan::buffer_for {load_ff} {
  foreach {cell reach} {sg13g2_buf_2 40 sg13g2_buf_4 80 sg13g2_buf_8 160} {
    if {$load_ff <= $reach} {
      return $cell
    }
  }
  return sg13g2_buf_16
}

# Estimated load of a driver at given loads, in fF: the loads' pins and a Steiner-like wire of
# half the perimeter of their box plus the distance from the driver to the box, at 0.17 fF an um
proc plan::load_estimate {x y loads} {
  set pins 0.0
  set xs [list $x]
  set ys [list $y]
  foreach load $loads {
    lassign $load cap load_x load_y
    set pins [expr {$pins + $cap}]
    lappend xs $load_x
    lappend ys $load_y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::plan::micron)}]
  return [expr {$pins + 0.17 * $span * (1.0 + 0.15 * max(0, [llength $loads] - 2))}]
}

# A new clock buffer with its output net, placed at x y
proc plan::new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create clock buffer $name"
  }
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] \
    [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  regsub {^clkbuf} $name clknet net_name
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# Connect the input pins given to the net
proc plan::attach {iterms net} {
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Input pin of a driver node: a gate's CLK or a buffer's A
proc plan::input_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  return $pin
}

# Output net of a driver node
proc plan::output_of {inst} {
  set pin [$inst findITerm GCLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm X]
  }
  return [$pin getNet]
}

# Pin capacitance of the clock input of each master used here, in fF (typical view)
proc plan::pin_ff {inst} {
  set caps {sg13g2_buf_1 2.45 sg13g2_buf_2 2.83 sg13g2_buf_4 4.04 sg13g2_buf_8 9.29 sg13g2_buf_16 18.51
    sg13g2_slgcp_1 5.82}
  set master [[$inst getMaster] getName]
  if {[dict exists $caps $master]} {
    return [dict get $caps $master]
  }
  return 3.2
}

# Leaves: buffers of at most size register clock pins each, grouped by placement within one channel
# Returns a list of {leaf_inst x y}
proc plan::make_leaves {registers channels tag} {
  set leaves {}
  dict for {channel members} [plan::by_channel $registers $channels] {
    foreach group [plan::bisect $members [plan::leaf_size [[lindex $members 0 0] getName]] $::env(CLOCK_LEAF_SPAN)] {
      lassign [plan::mean $group] x y
      set cell [expr {[plan::leaf_size [[lindex $group 0 0] getName]] < 8 ? "sg13g2_buf_8"
        : [plan::buffer_for [plan::load_estimate $x $y [lmap item $group {list 3.2 {*}[lrange $item 1 2]}]]]}]
      if {$cell eq "sg13g2_buf_2"} {
        set cell sg13g2_buf_4
      }
      set leaf [plan::new_buffer $cell clkbuf_leaf_${tag}_[incr ::plan::count] $x $y]
      plan::attach [lmap item $group {[lindex $item 0] findITerm CLK}] [plan::output_of $leaf]
      lappend leaves [list $leaf $x $y]
    }
  }
  return $leaves
}

# Leaves of each gate's bank, and clones of the gates whose banks need more than 8 leaves or more room than
# one gate can drive, one clone for each compact part of the bank
# A clone takes the gate's enable and test enable nets, and drives the leaves of its part on a gated net of
# its own. Returns the gates and clones as nodes {inst x y}.
proc plan::gate_leaves {gates channels} {
  set block [ord::get_db_block]
  set nodes {}
  set clones 0
  set leaves 0
  foreach gate $gates {
    set net [plan::output_of $gate]
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || [[$inst getMaster] isBlock]} {
          error "[$gate getName] drives [$inst getName]/[[$iterm getMTerm] getName], which is no register clock pin"
        }
        lappend registers [list $inst {*}[plan::centre $inst]]
      }
    }
    if {![llength $registers]} {
      error "[$gate getName] drives no register"
    }
    set made [plan::make_leaves $registers $channels gated]
    incr leaves [llength $made]
    set parts {}
    dict for {channel members} [plan::by_channel $made $channels] {
      lappend parts {*}[plan::bisect $members 8 $::env(CLOCK_GATE_SPAN)]
    }
    set index 0
    foreach part $parts {
      if {!$index} {
        set owner $gate
        set output $net
      } else {
        set owner [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
        foreach pin {GATE SCE CLK} {
          [$owner findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $block [$net getName]_clone_$index]
        $output setSigType CLOCK
        [$owner findITerm GCLK] connect $output
        incr clones
      }
      incr index
      # The gate drives one buffer beside it, which drives the part's leaves (the gate's output stage is a
      # buf_1, which gives 0.5 ns of slew on eight leaves)
      lassign [plan::mean $part] x y
      set stage [plan::new_buffer sg13g2_buf_8 clkbuf_stage_gated_[incr ::plan::count] $x $y]
      plan::attach [lmap item $part {plan::input_of [lindex $item 0]}] [plan::output_of $stage]
      plan::attach [list [plan::input_of $stage]] $output
      $owner setLocation [expr {$x - [[$owner getMaster] getWidth] / 2}] \
        [expr {$y - [[$owner getMaster] getHeight] / 2}]
      $owner setPlacementStatus PLACED
      lappend nodes [list $owner $x $y]
    }
  }
  puts "Clock gates: [llength $gates] gates and $clones clones drive $leaves leaves"
  return $nodes
}

# Build a level of drivers over the nodes given ({inst x y}), at most fanout loads each, within one channel
# Returns the new nodes {inst x y}. A driver stands at the mean of its loads.
proc plan::drive {nodes channels fanout tag {master ""}} {
  set drivers {}
  dict for {channel members} [plan::by_channel $nodes $channels] {
    foreach group [plan::bisect $members $fanout] {
      lassign [plan::mean $group] x y
      set cell $master
      if {$cell eq ""} {
        set cell [plan::buffer_for [plan::load_estimate $x $y [lmap item $group {
          list [plan::pin_ff [lindex $item 0]] {*}[lrange $item 1 2]}]]]
      }
      set driver [plan::new_buffer $cell clkbuf_${tag}_[incr ::plan::count] $x $y]
      plan::attach [lmap item $group {plan::input_of [lindex $item 0]}] [plan::output_of $driver]
      lappend drivers [list $driver $x $y]
    }
  }
  return $drivers
}

# Points of a path from a driver to a load for count repeaters, evenly spaced along it; with no count given,
# as many as keep each wire within reach um
# The path runs upright from the driver, then across, the way the 1.2 branches ran.
proc plan::repeat {driver_x driver_y load_x load_y reach tag {count ""}} {
  set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  if {$count eq ""} {
    set count [expr {int(ceil(double($length) / $::plan::micron / $reach)) - 1}]
  }
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($index) / ($count + 1) * $length}]
    set upright [expr {abs($load_y - $driver_y)}]
    if {$along <= $upright} {
      lappend points [list $driver_x [expr {$driver_y + ($load_y < $driver_y ? -$along : $along)}]]
    } else {
      lappend points [list [expr {$driver_x + ($load_x < $driver_x ? -1 : 1) * ($along - $upright)}] $load_y]
    }
  }
  return $points
}

# Shape of the trunk over the taps: every tap at the same depth, at most fanout branches a node, each node at
# the mean of its branches' heads. Returns {x y depth children}, where a child is a tap {inst x y} at depth 1
# or a shape of its own.
proc plan::trunk_shape {taps fanout depth} {
  if {$depth == 1} {
    set children $taps
  } else {
    set children {}
    foreach part [plan::split_into $taps [expr {min($fanout, [llength $taps])}]] {
      lappend children [plan::trunk_shape $part $fanout [expr {$depth - 1}]]
    }
  }
  set heads [lmap child $children {
    expr {$depth == 1 ? [lrange $child 1 2] : [lrange $child 0 1]}
  }]
  set sum_x 0
  set sum_y 0
  foreach head $heads {
    incr sum_x [lindex $head 0]
    incr sum_y [lindex $head 1]
  }
  return [list [expr {$sum_x / [llength $heads]}] [expr {$sum_y / [llength $heads]}] $depth $children]
}

# Longest branch at each depth of a trunk shape, in database units, into the dict named
proc plan::trunk_reach {shape longest_name} {
  upvar $longest_name longest
  lassign $shape x y depth children
  foreach child $children {
    if {$depth == 1} {
      lassign $child inst child_x child_y
    } else {
      lassign $child child_x child_y
      plan::trunk_reach $child longest
    }
    set length [expr {abs($child_x - $x) + abs($child_y - $y)}]
    if {![dict exists $longest $depth] || $length > [dict get $longest $depth]} {
      dict set longest $depth $length
    }
  }
}

# Build a trunk shape: every branch of one depth carries the same number of repeaters, as many as the longest
# branch of that depth needs to keep each wire within reach um, so that every tap sees the same stages from
# the top. Returns the node {inst x y}.
proc plan::trunk_make {shape repeaters} {
  lassign $shape x y depth children
  set heads {}
  foreach child $children {
    if {$depth == 1} {
      lassign $child inst child_x child_y
      set next $inst
    } else {
      set node [plan::trunk_make $child $repeaters]
      lassign $node next child_x child_y
    }
    foreach point [lreverse [plan::repeat $x $y $child_x $child_y 0 trunk [dict get $repeaters $depth]]] {
      lassign $point px py
      set repeater [plan::new_buffer sg13g2_buf_16 clkbuf_trunk_[incr ::plan::count] $px $py]
      plan::attach [list [plan::input_of $next]] [plan::output_of $repeater]
      set next $repeater
    }
    lappend heads [list $next {*}[plan::centre $next]]
  }
  set cell [plan::buffer_for [plan::load_estimate $x $y [lmap item $heads {
    list [plan::pin_ff [lindex $item 0]] {*}[lrange $item 1 2]}]]]
  if {$cell in {sg13g2_buf_2 sg13g2_buf_4}} {
    set cell sg13g2_buf_8
  }
  set node [plan::new_buffer $cell clkbuf_trunk_[incr ::plan::count] $x $y]
  plan::attach [lmap item $heads {plan::input_of [lindex $item 0]}] [plan::output_of $node]
  return [list $node $x $y]
}

# Build the trunk over the taps and return its top node {inst x y}
# In run 022 (trial 10) each branch took repeaters by its own length, so the taps' inputs lay one to three
# buf_16 stages from the top and arrived 0.3 ns apart, which no sizing below the taps made good.
proc plan::trunk {taps fanout reach} {
  set depth 1
  while {pow($fanout, $depth) < [llength $taps]} {
    incr depth
  }
  set shape [plan::trunk_shape $taps $fanout $depth]
  set longest [dict create]
  plan::trunk_reach $shape longest
  set repeaters [dict create]
  dict for {level length} $longest {
    dict set repeaters $level [expr {max(0, int(ceil(double($length) / $::plan::micron / $reach)) - 1)}]
    puts [format "Trunk depth %d: longest branch %.0f um, %d repeaters on every branch" $level \
      [expr {double($length) / $::plan::micron}] [dict get $repeaters $level]]
  }
  return [plan::trunk_make $shape $repeaters]
}

# The whole tree of clk_core from its pin; the SRAM clock pins must be off the net already
proc plan::build {} {
  set block [ord::get_db_block]
  set ::plan::micron [$block getDbUnitsPerMicron]
  set channels [pin_channels]
  set root [$block findNet clk_core]
  set free {}
  set gates {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
      lappend gates $inst
    } elseif {$pin eq "CLK" && [regexp {^sg13g2_s?df} $master]} {
      lappend free [list $inst {*}[plan::centre $inst]]
    } else {
      error "clk_core drives $master pin $pin of [$inst getName], which the plan does not know"
    }
  }
  puts "clk_core: [llength $free] free registers, [llength $gates] clock gates"

  # Gated leaves, under the gate and its clones
  set drivers [plan::gate_leaves $gates $channels]
  set leaves [llength [lsearch -all [lmap inst [$block getInsts] {string match clkbuf_leaf_* [$inst getName]}] 1]]
  set gated_drivers [llength $drivers]

  # Free leaves, then a free stage at the gates' level on an sg13g2_buf_1
  set near {}
  set far {}
  foreach item $free {
    if {[plan::leaf_size [[lindex $item 0] getName]] < 8} {
      lappend near $item
    } else {
      lappend far $item
    }
  }
  set free_leaves [concat [plan::make_leaves $near $channels free] [plan::make_leaves $far $channels free]]
  incr leaves [llength $free_leaves]
  set stages [plan::drive $free_leaves $channels 8 stage_free sg13g2_buf_8]
  lappend drivers {*}[plan::drive $stages $channels 1 free sg13g2_buf_1]
  puts "Leaves: $leaves; drivers at the gate level: $gated_drivers gates, [expr {[llength $drivers] - $gated_drivers}] free"

  # Regional taps over the gate level, and the trunk over the taps
  set taps [plan::drive $drivers $channels $::env(CLOCK_TAP_FANOUT) tap]
  puts "Regional taps: [llength $taps]"
  set top [plan::trunk $taps $::env(CLOCK_TRUNK_FANOUT) $::env(CLOCK_REPEATER_REACH)]

  # Spine from the pin to the top of the trunk
  set bterm [$root getBTerms]
  set pin_box [[lindex [[lindex $bterm 0] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign $top inst top_x top_y
  set next $inst
  set points [plan::repeat $pin_x $pin_y $top_x $top_y $::env(CLOCK_REPEATER_REACH) spine]
  set spine [expr {[llength $points] + 1}]
  foreach point [lreverse [linsert $points 0 [list $pin_x [expr {$pin_y + 20 * $::plan::micron}]]]] {
    lassign $point px py
    set repeater [plan::new_buffer sg13g2_buf_16 clkbuf_spine_[incr ::plan::count] $px $py]
    plan::attach [list [plan::input_of $next]] [plan::output_of $repeater]
    set next $repeater
  }
  plan::attach [list [plan::input_of $next]] $root
  puts "Spine: $spine buffers from the pin to the trunk"

  # Every clock driver within the fanout limit of 8
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
      if {$loads > 8} {
        error "clock net [$net getName] has $loads loads"
      }
    }
  }
}

# Arrival of clk_core at a pin at the slow corner in ns after the last timing update, or nothing where no
# rising edge of clk_core reaches it
proc plan::arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_core slow]} {
    return ""
  }
  return [expr {[dict get $times clk_core slow] * 1e9}]
}

# Mean arrival and largest slew at the loads of a driver
proc plan::at_loads {inst} {
  set sum 0.0
  set count 0
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets [[plan::output_of $inst] getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set time [plan::arrival $pin]
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  if {!$count} {
    error "clk_core reaches none of the loads of [$inst getName]"
  }
  return [list [expr {$sum / $count}] $slew]
}

# Size the drivers of one level so that their loads' clock arrives together at the slow corner
# Each driver is tried at every cell allowed to it, the whole level at once, and takes the cell whose arrival
# at its loads comes nearest to the level's target: the latest arrival that the level reaches with its
# fastest cells, leaving out the latest 2% of drivers. A cell that gives a load more slew than slew_max ns at
# the slow corner is not taken. choices is a dict from each driver to its cells.
proc plan::balance {choices slew_max label} {
  set insts [dict keys $choices]
  set cells [lsort -unique [concat {*}[dict values $choices]]]
  set table [dict create]
  foreach cell $cells {
    set tried {}
    foreach inst $insts {
      if {$cell in [dict get $choices $inst]} {
        replace_cell [get_cells [$inst getName]] $cell
        lappend tried $inst
      }
    }
    # A swap drops the estimated wires of the nets it touches, which read 0.24 ns early until estimated again
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach inst $tried {
      dict set table $inst $cell [plan::at_loads $inst]
    }
  }
  set fastest [lsort -real [lmap inst $insts {
    tcl::mathfunc::min {*}[lmap {cell figures} [dict get $table $inst] {lindex $figures 0}]
  }]]
  set target [lindex $fastest [expr {int(0.98 * ([llength $fastest] - 1))}]]
  set sizes [dict create]
  foreach inst $insts {
    set best ""
    dict for {cell figures} [dict get $table $inst] {
      lassign $figures time slew
      set cost [expr {abs($time - $target) + ($slew > $slew_max ? 10.0 + $slew : 0.0)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $cell]
      }
    }
    replace_cell [get_cells [$inst getName]] [lindex $best 1]
    dict incr sizes [lindex $best 1]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times [lmap inst $insts {lindex [plan::at_loads $inst] 0}]
  puts [format "Balanced %d %s at %.3f ns: loads at %.3f to %.3f ns; cells %s" [llength $insts] $label $target \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $sizes]
}

# The drivers of each level of the tree with the cells allowed to each: a dict from taps, free, stages and
# leaves to a dict from each driver to its cells
proc plan::levels {} {
  set block [ord::get_db_block]
  set levels [dict create taps {} free {} stages {} leaves {}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_tap_* $name]} {
      dict set levels taps $inst {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    } elseif {[string match clkbuf_free_* $name]} {
      dict set levels free $inst {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    } elseif {[string match clkbuf_stage_* $name]} {
      dict set levels stages $inst {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    } elseif {[string match clkbuf_leaf_gated_* $name] || [string match clkbuf_leaf_free_* $name]} {
      if {[[$inst getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16} && [plan::near_units $inst]} {
        dict set levels leaves $inst {sg13g2_buf_8}
      } else {
        dict set levels leaves $inst {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
      }
    }
  }
  return $levels
}

# Balance the levels of the tree from the taps down, after the tree is placed and its wires estimated
proc plan::balance_tree {} {
  set levels [plan::levels]
  plan::balance [dict get $levels taps] 0.45 "regional taps"
  plan::balance [dict get $levels free] 0.45 "free drivers at the gates' level"
  plan::balance [dict get $levels stages] 0.30 "stages below the gates' level"
  plan::balance [dict get $levels leaves] $::env(CLOCK_LEAF_SLEW_SLOW) "leaves"
}

# Latest arrival at the slow corner over the pins given, in ns
proc plan::latest {pins} {
  set latest 0.0
  foreach pin $pins {
    set time [plan::arrival $pin]
    if {$time ne "" && $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

# Bring each SRAM clock pin to the target ns at the slow corner by the size of the last buffer of its branch
# A branch hangs from the driver whose arrival suits it best, but where every driver near the macro is early
# the branch is early too (in trial 15 of run 022 the ring banks came 0.63 ns before the latest register).
# The last buffer, beside the pin, takes the cell whose arrival comes nearest the target, and no cell that
# brings the pin more than 50 ps before it where another does not.
proc plan::align_srams {target} {
  set block [ord::get_db_block]
  set cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  set branches {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm A_CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "[$inst getName]/A_CLK is not driven by a buffer of its branch"
    }
    lappend branches [list $driver [get_pins [$inst getName]/A_CLK]]
  }
  set table [dict create]
  foreach cell $cells {
    foreach branch $branches {
      replace_cell [get_cells [[lindex $branch 0] getName]] $cell
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach branch $branches {
      dict set table [[lindex $branch 0] getName] $cell [plan::arrival [lindex $branch 1]]
    }
  }
  foreach branch $branches {
    lassign $branch driver pin
    set best ""
    dict for {cell time} [dict get $table [$driver getName]] {
      set cost [expr {abs($time - $target) + ($time < $target - 0.05 ? 1.0 : 0.0)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $cell]
      }
    }
    replace_cell [get_cells [$driver getName]] [lindex $best 1]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach branch $branches {
    lassign $branch driver pin
    puts [format "SRAM clock %s at %.3f ns on %s (%s), target %.3f ns" [get_full_name $pin] \
      [plan::arrival $pin] [$driver getName] [[$driver getMaster] getName] $target]
  }
}

# A leaf that clocks a register of the units that take late changes
proc plan::near_units {inst} {
  foreach iterm [[plan::output_of $inst] getITerms] {
    if {[$iterm isInputSignal] && [lindex [split [[$iterm getInst] getName] .] 0] in $::plan::units} {
      return 1
    }
  }
  return 0
}
