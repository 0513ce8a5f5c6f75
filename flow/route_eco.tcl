# Timing ECO on the routed database
source flow/common.tcl
source flow/channel_nets.tcl
source flow/clock_leaves.tcl
source flow/macro_diodes.tcl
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


# Delay an SRAM clock by a buffer beside its clock pin, where sizing down the branch's last buffer broke the slew
# guard before the SRAM arrived late enough (run 012: u_cand_ram1 stayed at 1.810 ns, 0.66 ns ahead of the
# latest register). The branch's last buffer keeps driving its long net, now into the delay buffer, and the delay
# buffer drives only the few microns to the pin. In run 014 it stood at the branch's last buffer and drove the
# whole last net (80 fF at u_ring_bank1), and six of them came near the slew limit. The smallest delay that
# reaches the floor without passing the latest register is kept; where none reaches it, the largest within the
# slew guard. A delay buffer in a pin channel joins that channel's fence. The new net is routed with the other
# touched nets.
proc delay_sram_clock {sram pin buffer} {
  set block [ord::get_db_block]
  set latest [register_latest]
  regsub {_clock_buffer_[0-9]+$} [$buffer getName] {} stem
  set name ${stem}_clock_delay
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set box [$db_pin getBBox]
  set macro [[$db_pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gap [expr {2 * [$block getDbUnitsPerMicron]}]
  if {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]} {
    set y [expr {[$macro yMin] - $gap - [[$delay getMaster] getHeight]}]
  } else {
    set y [expr {[$macro yMax] + $gap}]
  }
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  join_channel $delay [pin_channels]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $output
  $db_pin disconnect
  $db_pin connect $output
  set kept ""
  set kept_arrival 0.0
  foreach size {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1} {
    replace_cell [get_cells $name] $size
    sta::worst_slack_cmd max
    set arrival [slow_arrival $pin]
    set slew [get_property $pin slew_max]
    if {$arrival eq ""} {
      puts "  delay $size: no arrival of clk_core at [get_full_name $sram]"
      continue
    }
    puts [format "  delay %s: %s arrives at %.3f ns, slew %.3f ns" $size [get_full_name $sram] \
      [expr {$arrival * 1e9}] $slew]
    if {$slew > 0.180 || $arrival > $latest} {
      continue
    }
    if {$arrival > $kept_arrival} {
      set kept $size
      set kept_arrival $arrival
    }
    if {$arrival >= $::floor} {
      break
    }
  }
  if {$kept eq ""} {
    $db_pin disconnect
    $db_pin connect $net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    sta::worst_slack_cmd max
    puts "  no delay buffer kept for [get_full_name $sram]"
    return
  }
  replace_cell [get_cells $name] $kept
  sta::worst_slack_cmd max
  puts [format "Clock of %s delayed by %s after its branch, now at %.3f ns" [get_full_name $sram] $kept \
    [expr {[slow_arrival $pin] * 1e9}]]
}

# The global router follows every change from here on, the SRAM clock delays included
set_global_routing_layer_adjustment Metal2 $::env(LAYER_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(LAYER_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUST_ABOVE)
global_route -start_incremental

# Slow each SRAM clock that arrives further ahead of the latest register than the skew limit allows
# The SRAM branches are built on estimated wires, and the extraction reads some of them up to 0.12 ns
# earlier than planned. The last buffer of such a branch is sized down, one step at a time, until its SRAM
# arrives within the skew target less 50 ps, as long as the clock's slew at the SRAM stays within 180 ps at the
# slow corner, which keeps it under sign-off's limit of 150 ps at the typical corner. Where that is not
# enough, a delay buffer after the branch's last buffer delays it (delay_sram_clock).
sta::worst_slack_cmd max
set floor [expr {[register_latest] - ($::env(CLOCK_SKEW_TARGET) - 0.05) * 1e-9}]
puts [format "SRAM clocks must arrive after %.3f ns" [expr {$floor * 1e9}]]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set pin [get_pins [get_full_name $sram]/A_CLK]
  set arrival [slow_arrival $pin]
  set buffer ""
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *_clock_buffer_* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || $arrival >= $floor} {
    continue
  }
  set size [[$buffer getMaster] getName]
  foreach smaller {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
    replace_cell [get_cells [$buffer getName]] $smaller
    sta::worst_slack_cmd max
    if {[get_property $pin slew_max] > 0.180} {
      replace_cell [get_cells [$buffer getName]] $size
      sta::worst_slack_cmd max
      break
    }
    set size $smaller
    if {[slow_arrival $pin] >= $floor} {
      break
    }
  }
  set arrival [slow_arrival $pin]
  puts [format "Clock of %s now arrives at %.3f ns through %s, slew %s ns" [get_full_name $sram] \
    [expr {$arrival * 1e9}] [[$buffer getMaster] getName] [get_property $pin slew_max]]
  if {$arrival < $floor} {
    delay_sram_clock $sram $pin $buffer
  }
}

# Hang the registers that arrive ahead of the floor on leaves
set split_nets {}
hang_early_registers $floor

# Repair capacitance, slew, setup and hold
# The nets that repair changes lose their extracted parasitics and are timed with the wire load model, which
# reads a long wire as light. In the closure run a buffer of the smallest size that repair put on such a net
# drove 214 fF and missed setup by 0.19 ns, so the two smallest buffers are left out here. Rerouting the
# touched nets moved the capacitance of others by up to 10%, and repair keeps 15% from the limits for that.
# Delay gates are left out of design and setup repair as well: in run 012 repair_design used an
# sg13g2_dlygate4sd3_1 as a fanout buffer (fanout14977), which drove 313 fF against the limit of 300 fF.
# They come back for hold repair, whose delay cells they are.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set_dont_use $delay_cells
repair_design -cap_margin 15 -slew_margin 15
repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# A buffer that repair put before an SRAM pin leaves the pin without its diode
add_macro_diodes {input clock load} 0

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
foreach net $split_nets {
  dict set touched [$net getName] $net
}
foreach net $::macro_diode_nets {
  dict set touched [$net getName] $net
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
# In run 012 three rounds left one net (a Metal2 ratio of 304) after each round; the ECO revision's own
# reroute of the same database cleared it, so the rounds go up to five.
for {set round 0} {$round < 5 && [check_antennas -report_file $::env(REPORTS)/9_eco_antenna.rpt]} {incr round} {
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

# Check the supplies and write the first round's database, which the second round (route_eco_hold.tcl) reads
# on its own extraction
check_macro_diodes
check_supply_pins
write_db $::env(RESULTS)/6_route_eco1.odb
