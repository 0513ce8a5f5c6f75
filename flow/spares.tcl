# Spare cells
source flow/common.tcl
source flow/channel_nets.tcl
load_stage $::env(RESULTS)/5_1_place_global.odb
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channels [pin_channels]

# Group mixes, as cell kind, master and count
# Every input pin goes to a low tie of its group, at most 8 pins a tie. The high tie drives a net with no load
# and serves a later change that needs a constant 1.
set masters {
  flop sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 o21ai sg13g2_o21ai_1 a21oi sg13g2_a21oi_1
  xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_1 inv sg13g2_inv_1 buf4 sg13g2_buf_4
  buf8 sg13g2_buf_8 diode sg13g2_antennanp
}
set mixes {
  grid {flop 2 nand2 4 nor2 2 o21ai 2 a21oi 2 xor2 1 xnor2 1 mux2 2 inv 4 buf4 1 buf8 1 diode 4}
  dense {flop 1 nand2 2 nor2 1 o21ai 1 a21oi 1 xnor2 1 mux2 1 inv 2 buf4 1 diode 2}
  channel {flop 1 mux2 1 nand2 2 diode 2}
}

# Keep-out: the pin channels and a band round each macro, one row wider than its halo
# Sites keep 10 um more than that, since legalization moved cells of a group up to 8 um towards an SRAM.
set keepouts {}
set band [expr {round(($::env(MACRO_HALO) + 15) * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
      [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]]
  }
}
foreach channel $channels {
  lappend keepouts [lrange $channel 0 3]
}

# Tell whether a group's area, centred on a point, stays in the core and out of every keep-out
set group_width [expr {round(24 * $micron)}]
set group_height [expr {round(6 * 3.78 * $micron)}]
proc allowed {x y} {
  set left [expr {$x - $::group_width / 2}]
  set right [expr {$x + $::group_width / 2}]
  set bottom [expr {$y - $::group_height / 2}]
  set top [expr {$y + $::group_height / 2}]
  if {$left < [$::core xMin] || $right > [$::core xMax] || $bottom < [$::core yMin] || $top > [$::core yMax]} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box box_left box_bottom box_right box_top
    if {$right > $box_left && $left < $box_right && $top > $box_bottom && $bottom < $box_top} {
      return 0
    }
  }
  return 1
}

# Nearest allowed point on a 20 um lattice round a point, within 100 um
proc nearest_allowed {x y} {
  set step [expr {20 * $::micron}]
  set best {}
  for {set dx -5} {$dx <= 5} {incr dx} {
    for {set dy -5} {$dy <= 5} {incr dy} {
      set px [expr {$x + $dx * $step}]
      set py [expr {$y + $dy * $step}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance <= 5.0 && [allowed $px $py] && (![llength $best] || $distance < [lindex $best 0])} {
        set best [list $distance $px $py]
      }
    }
  }
  return [lrange $best 1 2]
}

# Place the grid groups at the centres of a coarse grid over the core
set sites {}
set pitch_x [expr {round(480 * $micron)}]
set pitch_y [expr {round(420 * $micron)}]
set columns [expr {([$core xMax] - [$core xMin]) / $pitch_x}]
set rows [expr {([$core yMax] - [$core yMin]) / $pitch_y}]
set offset_x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch_x) / 2}]
set offset_y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($rows - 1) * $pitch_y) / 2}]
set dropped 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set point [nearest_allowed [expr {$offset_x + $column * $pitch_x}] [expr {$offset_y + $row * $pitch_y}]]
    if {[llength $point]} {
      lappend sites [list grid {*}$point]
    } else {
      incr dropped
    }
  }
}
puts "Grid: [llength $sites] groups on a $columns by $rows grid, $dropped points in keep-outs"

# Cover the registers of the units that late changes touch, outside the pin channels
# Each dense group covers the registers within 80 um of it, 20 um inside the 100 um that the plan allows.
# Groups are picked greedily, most uncovered registers first, from a 20 um lattice of allowed points, with the
# registers counted in 20 um bins. With a reach of 90 um, bin rounding and legalization left seven registers
# up to 109 um from the nearest group.
set units {u_mixer u_search u_top8 u_regs u_ring_port}
set bin [expr {20 * $micron}]
set bins [dict create]
set registers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  if {[lindex [split $name .] 0] ni $units} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[channel_at $x $y $channels] >= 0} {
    continue
  }
  dict incr bins "[expr {$x / $bin}] [expr {$y / $bin}]"
  incr registers
}
set reach 4.0
set candidates {}
set low_x [$core xMax]
set low_y [$core yMax]
set high_x 0
set high_y 0
foreach key [dict keys $bins] {
  lassign $key bx by
  set low_x [expr {min($low_x, $bx)}]
  set high_x [expr {max($high_x, $bx)}]
  set low_y [expr {min($low_y, $by)}]
  set high_y [expr {max($high_y, $by)}]
}
for {set bx [expr {$low_x - 5}]} {$bx <= $high_x + 5} {incr bx} {
  for {set by [expr {$low_y - 5}]} {$by <= $high_y + 5} {incr by} {
    set x [expr {$bx * $bin + $bin / 2}]
    set y [expr {$by * $bin + $bin / 2}]
    if {![allowed $x $y]} {
      continue
    }
    set covered {}
    for {set dx -5} {$dx <= 5} {incr dx} {
      for {set dy -5} {$dy <= 5} {incr dy} {
        set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
        if {hypot($dx, $dy) <= $reach && [dict exists $bins $key]} {
          lappend covered $key
        }
      }
    }
    if {[llength $covered]} {
      lappend candidates [list $x $y $covered]
    }
  }
}
set left $registers
while {$left > 0} {
  set best {}
  set best_gain 0
  foreach candidate $candidates {
    set gain 0
    foreach key [lindex $candidate 2] {
      incr gain [dict get $bins $key]
    }
    if {$gain > $best_gain} {
      set best $candidate
      set best_gain $gain
    }
  }
  if {$best_gain == 0} {
    error "$left registers of [join $units {, }] have no allowed spare site within reach"
  }
  lassign $best x y covered
  lappend sites [list dense $x $y]
  foreach key $covered {
    dict set bins $key 0
  }
  incr left -$best_gain
}
puts "Dense: [llength [lsearch -all -index 0 $sites dense]] groups cover $registers registers of [join $units {, }]"

# Put a small group beyond the open end of each pin channel
foreach channel $channels {
  lassign [lindex $channel 4] x y
  set shift [expr {$x > ([lindex $channel 0] + [lindex $channel 2]) / 2 ? $group_width / 2 : -$group_width / 2}]
  set point [nearest_allowed [expr {$x + $shift}] $y]
  if {![llength $point]} {
    error "no allowed site for a spare group near the open end of the channel at [lrange $channel 0 3]"
  }
  lappend sites [list channel {*}$point]
}

# Build each group in rows of about 24 um round its site, inputs tied and outputs open
set row_height [expr {round(3.78 * $micron)}]
set site_width [expr {round(0.48 * $micron)}]
set counts [dict create grid 0 dense 0 channel 0]
set report [open $::env(REPORTS)/spares.txt w]
puts $report [format "%-8s %-8s %10s %10s %6s" group kind x_um y_um cells]
set total 0
foreach entry $sites {
  lassign $entry kind x y
  set group [string index $kind 0][format %02d [dict get $counts $kind]]
  dict incr counts $kind
  set cells {}
  dict for {cell count} [dict get $mixes $kind] {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster [dict get $masters $cell]] spare_${group}_${cell}_$index]
      lappend cells $inst
    }
  }
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set index [expr {$first / 8}]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${group}_tielo_$index]
    set net [odb::dbNet_create $block spare_${group}_low_$index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }
  # The high tie drives a net of its own that nothing reads yet, so that the netlist holds the cell with a
  # connection, as the base layers hold it; a later change puts its loads on that net or takes its output
  set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_${group}_tiehi_0]
  set high_net [odb::dbNet_create $block spare_${group}_high_0]
  [$high findITerm L_HI] connect $high_net
  $high_net setDoNotTouch 1
  lappend ties $high
  lappend cells {*}$ties

  # Lay the cells out in rows, for the legalizer to settle
  set row_x [expr {$x - $group_width / 2}]
  set row_y [expr {$y - $group_height / 2}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$row_x + $width > $x + $group_width / 2} {
      set row_x [expr {$x - $group_width / 2}]
      incr row_y $row_height
    }
    $inst setLocation [expr {$row_x / $site_width * $site_width}] [expr {$row_y / $row_height * $row_height}]
    $inst setPlacementStatus PLACED
    incr row_x $width
  }
  puts $report [format "%-8s %-8s %10.1f %10.1f %6d" $group $kind [expr {double($x) / $micron}] \
    [expr {double($y) / $micron}] [llength $cells]]
  incr total [llength $cells]
}
close $report
puts "Spares: $total cells in [llength $sites] groups, [dict get $counts grid] grid, [dict get $counts dense]\
  dense and [dict get $counts channel] at channel ends"

# Connect the supplies of the spares, then hold all but the flops
# global_connect skips a cell that is marked do not touch, and a spare flop so marked stops the tree builder.
global_connect
check_supply_pins
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

write_db $::env(RESULTS)/5_2_spares.odb
write_def $::env(RESULTS)/5_2_spares.def
