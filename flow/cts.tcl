# Clock tree
source flow/common.tcl
source flow/channel_nets.tcl
load_stage $::env(RESULTS)/5_place.odb {slow fast}
read_constraints func
set_dont_use $::env(DONT_USE_CELLS)
set_layers
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the core clock
# The tree builder would put the macros on a tree of their own and balance it against the registers.
# They get early branches of their own once the register tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    if {[[$pin getNet] getName] ne "clk_core"} {
      error "[$inst getName] is clocked by [[$pin getNet] getName], not by clk_core"
    }
    lappend sram_clocks [list $inst $pin]
    $pin disconnect
  }
}
puts "Disconnected [llength $sram_clocks] SRAM clock pins"

# Build the tree of clk_core by plan, then the small trees of the sample and ring clocks by the tree builder
source flow/clock_plan.tcl
plan::build
clock_tree_synthesis -clk_nets {clk_smp clk_ring} -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf sg13g2_buf_8 \
  -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -dont_use_dummy_load

# Give each channel's clock loads a buffer in that channel, then bring the buffers that serve one
# channel into it before the tree is measured
split_channel_clock_nets
join_channel_clock_cells
set channels [pin_channels]

# Legalize the tree, then size each level of it to balance the arrivals on the estimated wires
evict_channel_cells
detailed_placement
set ::clock_tree_built 1
estimate_parasitics -placement
plan::balance_tree
report_latency clk_core

# Clock arrival at the slow corner of each pin named, after one timing update
proc slow_arrivals {pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    lappend found [expr {[dict exists $times clk_core slow] ? [dict get $times clk_core slow] : ""}]
  }
  return $found
}

# The port or cell that heads the buffer chain above a pin
proc tree_head {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
}

# List the regional taps and free drivers of clk_core with room for one more load, with their head and arrival
# An SRAM branch on the spine or trunk, up to 1,000 um of wire, slowed every register below by 0.25 ns.
proc tree_drivers {} {
  set drivers {}
  set outputs {}
  foreach inst [$::block getInsts] {
    if {![regexp {^clkbuf_(tap|free|stage_free)_} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] <= 8} {
      lappend drivers [list $inst $net [tree_head [$inst findITerm A]]]
      lappend outputs [$inst getName]/X
    }
  }
  set known {}
  foreach driver $drivers arrival [slow_arrivals $outputs] {
    if {$arrival ne ""} {
      lappend known [list {*}$driver $arrival]
    }
  }
  return $known
}

# Pick the driver under the same head whose arrival, plus the delay of a branch of that length, meets
# the target. The branch delay is modelled as a buffer delay plus a delay per um of wire.
# A pin in a channel is fed from a driver in another channel only where no other driver is left.
proc pick_driver {x y target head exclude} {
  set pin_channel [channel_at $x $y $::channels]
  foreach strict {1 0} {
    set best {}
    foreach driver $::drivers {
      lassign $driver inst net driver_head arrival
      if {$driver_head ne $head || $inst eq $exclude || $inst in $::rehung || [llength [$net getITerms]] > 8} {
        continue
      }
      lassign [$inst getLocation] driver_x driver_y
      if {$strict && $pin_channel >= 0
          && [channel_at $driver_x $driver_y $::channels] ni [list -1 $pin_channel]} {
        continue
      }
      set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $::micron}]
      set promise [expr {$arrival + $::buffer_delay + $distance * $::wire_delay}]
      set cost [expr {abs($promise - $target) + $distance * 0.02e-12}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $inst $net $arrival $distance]
      }
    }
    if {[llength $best]} {
      break
    }
  }
  return [lrange $best 1 end]
}

# Build a branch from a driver to a clock pin: a buffer beside the driver, then one every 300 um
# The path runs upright from the driver, then across at the pin's height, since Metal4 cannot cross a macro.
proc hang {stem pin inst net} {
  set block $::block
  foreach old [$block getInsts] {
    if {[string match ${stem}_clock_buffer_* [$old getName]]} {
      odb::dbInst_destroy $old
    }
  }
  foreach old [$block getNets] {
    if {[string match ${stem}_clock_* [$old getName]]} {
      odb::dbNet_destroy $old
    }
  }
  $pin disconnect
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$inst getLocation] x y
  set upright [expr {$pin_y - $y}]
  set across [expr {$pin_x - $x}]
  set length [expr {abs($upright) + abs($across)}]
  set count [expr {max(1, int(ceil(double($length) / $::micron / 300)))}]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {double($index) / $count * $length}]
    if {$along <= abs($upright)} {
      set buffer_x $x
      set buffer_y [expr {$y + ($upright < 0 ? -$along : $along)}]
    } else {
      set buffer_x [expr {$x + ($across < 0 ? -1 : 1) * ($along - abs($upright))}]
      set buffer_y $pin_y
    }
    set buffer [odb::dbInst_create $block $master ${stem}_clock_buffer_$index]
    $buffer setLocation [expr {round($buffer_x)}] [expr {round($buffer_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block ${stem}_clock_$index]
    $input setSigType CLOCK
    [$buffer findITerm X] connect $input
  }
  $pin connect $input
}

# Hang each pin on a branch, then fit the model to the measured branches and pick again where a branch
# missed its target by over 30 ps, allowing for that branch's own residual. A branch is given as
# {pin name, stem, pin, target, head, excluded driver}.
# No branch hangs from a leaf that is itself being fed again in the same batch. Two such leaves fed from each
# other's outputs would close a loop and lose their clock, which stopped the first tree with spare cells.
proc settle {branches} {
  set ::rehung [lmap branch $branches {lindex $branch 5}]
  set placed {}
  foreach branch $branches {
    lassign $branch name stem pin target head exclude
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [pick_driver $x $y $target $head $exclude] inst net arrival distance
    hang $stem $pin $inst $net
    lappend placed [list $name $stem $pin $target $head $exclude $x $y $inst $arrival $distance]
  }
  for {set pass 0} {$pass < 5} {incr pass} {
    estimate_parasitics -placement
    set times [slow_arrivals [lmap branch $placed {lindex $branch 0}]]
    set n 0
    set sum_x 0.0
    set sum_y 0.0
    set sum_xx 0.0
    set sum_xy 0.0
    set missed 0
    foreach branch $placed time $times {
      lassign $branch name stem pin target head exclude x y inst arrival distance
      set delay [expr {$time - $arrival}]
      incr n
      set sum_x [expr {$sum_x + $distance}]
      set sum_y [expr {$sum_y + $delay}]
      set sum_xx [expr {$sum_xx + $distance * $distance}]
      set sum_xy [expr {$sum_xy + $distance * $delay}]
      if {abs($time - $target) > 0.03e-9} {
        incr missed
      }
    }
    if {!$missed} {
      break
    }
    set spread [expr {$n * $sum_xx - $sum_x * $sum_x}]
    if {$spread > 0} {
      set ::wire_delay [expr {max(0.0, ($n * $sum_xy - $sum_x * $sum_y) / $spread)}]
    }
    set ::buffer_delay [expr {($sum_y - $::wire_delay * $sum_x) / $n}]
    puts [format "Branch model: %.3f ns and %.3f ps an um; %d of %d branches missed" \
      [expr {$::buffer_delay * 1e9}] [expr {$::wire_delay * 1e12}] $missed $n]
    set picked {}
    foreach branch $placed time $times {
      lassign $branch name stem pin target head exclude x y inst arrival distance
      if {abs($time - $target) > 0.03e-9} {
        set residual [expr {$time - $arrival - $::buffer_delay - $distance * $::wire_delay}]
        lassign [pick_driver $x $y [expr {$target - $residual}] $head $exclude] inst net arrival distance
        hang $stem $pin $inst $net
      }
      lappend picked [list $name $stem $pin $target $head $exclude $x $y $inst $arrival $distance]
    }
    set placed $picked
  }
  estimate_parasitics -placement
  return [lmap branch $placed time [slow_arrivals [lmap branch $placed {lindex $branch 0}]] {
    list [lindex $branch 0] [lindex $branch 8] $time
  }]
}

set buffer_delay 0.07e-9
set wire_delay 0.4e-12

# Hang each SRAM clock pin on a branch of its own from the ungated tree, so that it arrives early
# The lead gives way where the SRAM would arrive earlier than the latest register less the skew target,
# with 100 ps of room, since the extraction read some branches up to 0.12 ns earlier than planned.
lassign [::clock_arrival::measure clk_core] name pins means
set mean [dict get $means slow]
set latest [tcl::mathfunc::max {*}[lmap corners [dict values $pins] {dict get $corners slow}]]
set target [expr {max($mean - $::env(SRAM_CLOCK_LEAD) * 1e-9, $latest - ($::env(CLOCK_SKEW_TARGET) - 0.10) * 1e-9)}]
puts [format "Registers of clk_core at %.3f ns mean, %.3f ns latest, SRAM target %.3f ns" \
  [expr {$mean * 1e9}] [expr {$latest * 1e9}] [expr {$target * 1e9}]]
set drivers [tree_drivers]
set branches {}
foreach entry $sram_clocks {
  lassign $entry sram pin
  regsub {\.u_sram$} [$sram getName] {} stem
  lappend branches [list [$sram getName]/A_CLK $stem $pin $target clk_core ""]
}

# Report the lead of each SRAM
foreach branch [settle $branches] {
  lassign $branch name inst time
  puts [format "Clocked %s from %s at %.3f ns, %.3f ns before the register mean" \
    $name [$inst getName] [expr {$time * 1e9}] [expr {($mean - $time) * 1e9}]]
}

# Legalize the branch buffers, and balance the levels again with the SRAM branches on their taps
join_channel_clock_cells
evict_channel_cells
detailed_placement
estimate_parasitics -placement
plan::balance_tree

# Bring each SRAM clock pin to the latest register less the skew target and 100 ps of room, by the size of
# the last buffer of its branch
sta::worst_slack_cmd max
plan::align_srams [expr {[plan::latest [all_registers -clock_pins]] - $::env(CLOCK_SKEW_TARGET) + 0.10}]

# Time the tree, then take port budgets from the new mean arrival
puts "Clock nets between channels: [cross_channel_clock_nets]"
foreach clock {clk_core clk_smp clk_ring} {
  report_latency $clock
}
read_constraints func
free_scan_controls
estimate_parasitics -placement
puts "Timing after the tree, before repair:"
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold, at both corners
# Setup repair here strung dozens of buffers on a side path of the CORDIC and then failed on it, so it
# only sizes, swaps and clones.
repair_timing -setup -skip_buffering -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
split_channel_nets cts
join_channel_clock_cells
evict_channel_cells
detailed_placement
check_placement -verbose

# Connect and check the supplies of the added cells
global_connect
check_supply_pins

# Report timing and the tree
estimate_parasitics -placement
puts "Timing after the tree and repair:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_latency clk_core

write_db $::env(RESULTS)/6_cts.odb
