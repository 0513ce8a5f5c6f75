# Timing ECO, second round: clock slew and hold on the first round's own extraction
# In run 013 the first round delayed ten early SRAM clocks by a buffer beside the pin and then repaired hold
# with those new clock nets estimated, not routed. The extraction of the routed result read seven SRAM inputs
# up to 0.044 ns short of hold (u_ring.bank_write[4] into u_ring_bank4 A_REN at the slow corner, u_xprod
# addresses into u_xprod_ram at the fast corner), and two clock pins of u_search.candidate_capture[0] at 168.8 ps
# against 150 ps at the typical corner. This round reads the first round's extraction at all three corners,
# upsizes the driver of any clock net whose sinks pass the slew guard, repairs hold with the cells of the first
# round held in place, and reroutes only what changed.
source flow/common.tcl
source flow/reroute.tcl
source flow/clock_leaves.tcl
source flow/via_bridges.tcl
source flow/macro_diodes.tcl
load_stage $::env(RESULTS)/6_route_eco1.odb {slow typ fast}
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(RESULTS)/6_route_eco1_$corner.spef
}
set ::clock_tree_built 1
read_constraints func
free_scan_controls
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Guard on the clock slew at the typical corner, under sign-off's limit of 150 ps there
set clock_slew_guard 0.140

# Worst slew of a pin at one corner, in ns
proc corner_slew {pin corner} {
  set keys(-corner) $corner
  set scenes [sta::parse_scenes_or_all keys]
  set worst ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [string trim [$vertex slew_scenes_string $edge $scenes max 0 4]]
      if {![string is double -strict $text]} {
        error "slew of [get_full_name $pin] at $corner reads '$text', not a number"
      }
      if {$worst eq "" || $text > $worst} {
        set worst $text
      }
    }
  }
  if {$worst eq ""} {
    error "no slew at [get_full_name $pin] at $corner"
  }
  return $worst
}

# Clock sinks: the clock pins of registers, clock gates and SRAMs
proc clock_sinks {} {
  set sinks [all_registers -clock_pins]
  foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    lappend sinks [get_pins [get_full_name $sram]/A_CLK]
  }
  return $sinks
}

# Worst typical slew over the sinks of one net
proc net_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [corner_slew $pin typ]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Split a leaf net whose driver is already the largest clock buffer
# A copy of the driver on the same parent net, placed at the centre of the sinks over the guard, takes every
# sink that lies nearer to it than to the driver. Both halves stay at the same depth of the tree, so the
# sinks that move lose the far end of a long leaf wire and arrive no later than before.
proc split_clock_net {net driver} {
  set block [ord::get_db_block]
  set parent [[$driver findITerm A] getNet]
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[corner_slew $pin typ] > $::clock_slew_guard} {
      lappend far $iterm
      lassign [inst_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $far]} {
    return
  }
  set centre_x [expr {$sum_x / [llength $far]}]
  set centre_y [expr {$sum_y / [llength $far]}]
  lassign [inst_centre $driver] driver_x driver_y
  set name "[$driver getName]_split"
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  $copy setLocation $centre_x $centre_y
  $copy setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm X] connect $output
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [inst_centre [$iterm getInst]] x y
    set to_copy [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$to_copy < $to_driver} {
      $iterm disconnect
      $iterm connect $output
      incr moved
    }
  }
  lappend ::split_nets $net
  sta::worst_slack_cmd max
  puts [format "Clock net %s: %d sinks over the guard, %d sinks moved to %s at (%.1f, %.1f) um, %d left on %s" \
    [$net getName] [llength $far] $moved $name [expr {$centre_x / double([$block getDbUnitsPerMicron])}] [expr {$centre_y / double([$block getDbUnitsPerMicron])}] \
    [llength [$net getITerms]] [$driver getName]]
}

puts "Timing on the first round's extraction:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

start_round

# Floor of the register clocks, on the extraction before any change
sta::worst_slack_cmd max
set floor [expr {[register_latest] - ($::env(CLOCK_SKEW_TARGET) - 0.05) * 1e-9}]
puts [format "Register clocks should arrive after %.3f ns" [expr {$floor * 1e9}]]

# Clock slew: upsize the driver of each clock net whose sinks pass the guard
# A resized cell keeps its nets' extracted parasitics, so each step is timed on the extraction.
sta::worst_slack_cmd max
set slow_nets [dict create]
foreach pin [clock_sinks] {
  set slew [corner_slew $pin typ]
  if {$slew > $clock_slew_guard} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set slow_nets [$net getName] $net
    puts [format "Clock pin %s: %.1f ps at the typical corner" [get_full_name $pin] [expr {$slew * 1e3}]]
  }
}
set split_nets {}
set clock_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
dict for {name net} $slow_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "clock net $name has no driver"
  }
  set before [net_sink_slew $net]
  set size [[$driver getMaster] getName]
  set start [lsearch $clock_sizes $size]
  if {$start < 0} {
    puts "Clock net $name: driver [$driver getName] is $size, not a clock buffer size; left as it is"
    continue
  }
  foreach larger [lrange $clock_sizes [expr {$start + 1}] end] {
    replace_cell [get_cells [$driver getName]] $larger
    sta::worst_slack_cmd max
    set size $larger
    if {[net_sink_slew $net] <= $::clock_slew_guard} {
      break
    }
  }
  set after [net_sink_slew $net]
  puts [format "Clock net %s: driver %s now %s, worst sink slew %.1f ps from %.1f ps at the typical corner" \
    $name [$driver getName] $size [expr {$after * 1e3}] [expr {$before * 1e3}]]
  if {$after <= $::clock_slew_guard} {
    continue
  }
  set children [child_buffers $net]
  if {[llength $children]} {
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -index 0 $children [$iterm getInst]] < 0} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[corner_slew $pin typ] > $::clock_slew_guard} {
          lappend far $iterm
        }
      }
    }
    hang_on_leaf $net $far $children
  } else {
    split_clock_net $net $driver
  }
  puts [format "Clock net %s: worst sink slew now %.1f ps at the typical corner, new wires unextracted" \
    $name [expr {[net_sink_slew $net] * 1e3}]]
}

# Hang the registers that still arrive ahead of the floor on leaves
hang_early_registers $floor

# Repair slew, capacitance and setup on the extraction, as the first round does on its estimates
# The first round's repair sees the nets that it touches only as estimates. In the first run with spare cells
# its own extraction then read a bank read path 0.146 ns short of setup (u_ring_bank2 A_DOUT[26] into
# pair_capture[1][26], behind an sg13g2_mux2_1 that drove 163 fF) and two SRAM data inputs at 0.61 ns against
# their limit of 0.60 ns, which none of this round's other steps would mend.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set_dont_use $delay_cells
repair_design -cap_margin 15 -slew_margin 15
repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use $delay_cells

# Buffer each driver that repair left over its capacitance limit, beside its pin, and each register or gate
# output within 10% of the flops' limit of 300 fF
# On the first gated base repair_design left u_ingest.pack_word[58] at 317 fF against 300 fF, a flop that drives
# the write data of all three ring pairs across the core. In run 022 the flow's extraction read
# u_ingest.pack_word[57] under its limit here, and sign-off read 300.1 fF after the last reroute: a design limit of
# 270 fF for the second report lists the outputs of registers and gates that stand that near it, and of buf_1,
# whose limit is 300 fF as well (larger buffers have larger limits, and the first report judges them). In run 030
# sign-off read place11018, a buf_1 of the placement's repair, at 331 fF, which neither report had listed. Clock
# buffers are left to the tree's own steps.
set violators $::env(REPORTS)/route_eco_hold_capacitance.txt
report_check_types -max_capacitance -violators > $violators
set_max_capacitance 0.270 [current_design]
report_check_types -max_capacitance -violators > $violators.near
set_max_capacitance 1000 [current_design]
set lines {}
foreach {file pattern} [list $violators {.} $violators.near {/(Q|Y|X)$}] {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s} $line -> name] || ![regexp $pattern $name]} {
      continue
    }
    if {$file ne $violators && [regexp {/X$} $name]} {
      set db_pin [sta::sta_to_db_pin [get_pins $name]]
      set inst [$db_pin getInst]
      if {[[$inst getMaster] getName] ne "sg13g2_buf_1" || [[$db_pin getNet] getSigType] eq "CLOCK"
          || [string match clk* [$inst getName]]} {
        continue
      }
    }
    lappend lines $line
  }
  close $channel
}
set mended 0
set seen {}
foreach line $lines {
  if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> name] || $name in $seen} {
    continue
  }
  lappend seen $name
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -buffer_name cap_mend_$mended \
    -net_name cap_mend_${mended}_net -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  puts "Capacitance at $name: [llength $loads] loads moved behind cap_mend_$mended"
  incr mended
}
puts "Capacitance: $mended drivers mended by a buffer after repair"
sta::worst_slack_cmd max

# Upsize the driver of each SRAM data pin that repair left over its slew limit
# In run 015 repair_design left u_cand_ram0 and u_cand_ram1 A_DIN[1] at 0.607 ns against 0.595 ns, both on one
# sg13g2_buf_2 across the candidate pair's channel.
# The SRAM views give every input a max_transition of 0.5952 ns at the slow corner, which get_property cannot
# read, so the limit stands here.
set limit 0.5952
set data_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -filter "direction == input" [get_full_name $sram]/*] {
    if {[get_full_name $pin] eq "[get_full_name $sram]/A_CLK" || [get_property $pin slew_max] <= 0.97 * $limit} {
      continue
    }
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set start [lsearch $data_sizes [[$driver getMaster] getName]]
    foreach larger [lrange $data_sizes [expr {$start + 1}] end] {
      if {$start < 0 || [get_property $pin slew_max] <= 0.97 * $limit} {
        break
      }
      replace_cell [get_cells [$driver getName]] $larger
      sta::worst_slack_cmd max
    }
    puts [format "SRAM pin %s: slew %.3f ns against %.3f ns, driven by %s" [get_full_name $pin] \
      [get_property $pin slew_max] $limit [[$driver getMaster] getName]]
  }
}

# Hold: repair on the extraction, with the two smallest buffers left out as in the first round
# The only nets estimated here are the new ones, which are short, beside the pins they delay.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Repair can leave a few endpoints short of the margin (RSZ-0064). A delay gate before each such pin mends it,
# where the pin's setup slack leaves room for the gate.
set mended 0
set ends [find_timing_paths -path_delay min -slack_max [expr {$::env(ECO_HOLD_MARGIN) * 1e-9}] \
  -group_path_count 200 -endpoint_path_count 1]
foreach path_end $ends {
  set pin [$path_end pin]
  set hold [expr {[$path_end slack] * 1e9}]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < 0.5} {
    puts [format "Hold at %s: %.3f ns left, setup slack %s ns leaves no room for a delay gate" \
      [get_full_name $pin] $hold $setup]
    continue
  }
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -load_pins $pin \
    -buffer_name hold_mend_$mended -net_name hold_mend_${mended}_net
  sta::worst_slack_cmd max
  puts [format "Hold at %s: %.3f ns, now %.3f ns behind hold_mend_%d" [get_full_name $pin] $hold \
    [get_property $pin slack_min] $mended]
  incr mended
}
puts "Hold: $mended endpoints mended by a delay gate after repair"
puts "Timing after the second round's repair, before rerouting:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# A buffer or delay gate put before an SRAM pin leaves the pin without its diode
add_macro_diodes {input clock load} 0
# The nets that a split left with fewer sinks are rerouted too, and those of the moved diodes
finish_round [concat $split_nets $::macro_diode_nets] 5

# Buffer each driver that the reroute took near its capacitance or slew limit, and reroute once more
# The reroute can lengthen a net that the guards above passed. In run 030 it took the net of place11018, a buf_1,
# from 193 to 272 fF of wire at the typical corner, and sign-off read 331 fF against 300 fF at the slow corner. In
# run 031 sign-off read 2.594 ns against 2.507 ns on the net of _57834_, a nand2_1 with one load 970 um away. So the
# rerouted layout is extracted at the slow corner and judged at that corner alone (the typical and fast corners
# keep the first round's parasitics, which a rerouted net no longer has), and the outputs of registers, gates and
# buf_1 (all with a limit of 300 fF) are held to 285 fF and 2.0 ns, clock buffers apart. The reroute of such a
# round can lengthen another net in turn, so the check follows every round, up to three rounds, and the stage
# stops if the check after the last still finds a driver over the guard.

# Drivers over the guards on the slow extraction of the layout as it stands; round names the reports
proc late_drivers {round} {
  write_db $::env(RESULTS)/6_final_check.odb
  set ::env(CORNER) slow
  set ::env(EXTRACT_ODB) $::env(RESULTS)/6_final_check.odb
  set ::env(EXTRACT_SPEF) $::env(RESULTS)/6_final_check_slow.spef
  exec [info nameofexecutable] -no_init -no_splash -exit flow/extract.tcl \
    > $::env(REPORTS)/route_eco_hold_extract_$round.log 2>@1
  read_spef -corner slow $::env(RESULTS)/6_final_check_slow.spef
  file delete $::env(RESULTS)/6_final_check.odb $::env(RESULTS)/6_final_check_slow.spef
  set late_report $::env(REPORTS)/route_eco_hold_capacitance_late_$round.txt
  set late_slew_report $::env(REPORTS)/route_eco_hold_slew_late_$round.txt
  set_max_capacitance 0.285 [current_design]
  report_check_types -scenes slow -max_capacitance -violators > $late_report
  set_max_capacitance 1000 [current_design]
  set_max_transition 2.0 [current_design]
  report_check_types -scenes slow -max_slew -violators > $late_slew_report
  set_max_transition 1000 [current_design]
  set late_pins {}
  foreach report [list $late_report $late_slew_report] {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {![regexp {^(\S+/(Q|Y|X))\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> name]
          || $name in $late_pins} {
        continue
      }
      set db_pin [sta::sta_to_db_pin [get_pins $name]]
      set inst [$db_pin getInst]
      if {[regexp {/X$} $name] && ([[$inst getMaster] getName] ne "sg13g2_buf_1"
          || [[$db_pin getNet] getSigType] eq "CLOCK" || [string match clk* [$inst getName]])} {
        continue
      }
      lappend late_pins $name
    }
    close $channel
  }
  return $late_pins
}

set late_mended 0
set late_rounds 3
for {set round 0} {1} {incr round} {
  set late_pins [late_drivers $round]
  puts "Capacitance and slew after reroute $round: [llength $late_pins] drivers over the guard"
  if {![llength $late_pins]} {
    break
  }
  if {$round == $late_rounds} {
    error "Capacitance or slew over the guard after $late_rounds rounds of buffers: $late_pins"
  }
  start_round
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name $late_pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -buffer_name cap_late_$late_mended \
      -net_name cap_late_${late_mended}_net -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    puts "Capacitance or slew after reroute $round at $name: [llength $loads] loads moved behind cap_late_$late_mended"
    incr late_mended
  }
  add_macro_diodes {input clock load} 0
  finish_round $::macro_diode_nets 5
}
puts "Capacitance and slew after the reroutes: $late_mended drivers mended by a buffer in $round rounds"
repair_via_bridges $::env(RESULTS)/6_final_vias
check_macro_diodes
check_supply_pins
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
