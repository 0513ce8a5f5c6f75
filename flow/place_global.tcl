# Global placement
source flow/common.tcl
source flow/channel_nets.tcl
load_stage $::env(RESULTS)/4_pdn.odb
read_constraints func
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer every port
buffer_ports -buffer_cell sg13g2_buf_2

# Buffer the scan controls too, which buffer_ports skips because case analysis holds them
set block [ord::get_db_block]
foreach port {scan_en scan_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name ${port}_input_buffer
}

# Keep the pin channels between facing SRAMs for the cells wired to those SRAMs
# A cell that only passes through a channel, such as a bit of the ring's bank mux, would land between
# the channels of several pairs, and its nets would cross the macros, which block Metal1 to Metal4.
# So the channels are blocked during global placement, and the SRAMs' own cells are then moved in
# beside their pins. The nets leaving a channel turn in a strip beyond its open end, which is blocked
# too, since the vertical layers there are all they have.
set micron [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set blockages {}
set pairs {}
foreach lower $macros {
  foreach upper $macros {
    set below [$lower getBBox]
    set above [$upper getBBox]
    set left [expr {max([$below xMin], [$above xMin])}]
    set right [expr {min([$below xMax], [$above xMax])}]
    set gap [expr {[$above yMin] - [$below yMax]}]
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0" || $right <= $left
        || $gap <= 0 || $gap > 150 * $micron} {
      continue
    }
    lappend blockages [odb::dbBlockage_create $block $left [$below yMax] $right [$above yMin]]

    # Keep a strip beyond the channel's open end free, so that its nets can turn there
    set strip [expr {round($::env(CHANNEL_STRIP) * $micron)}]
    set core [$block getCoreArea]
    if {$left <= [$core xMin]} {
      set strip_left $right
      set strip_right [expr {min($right + $strip, [$core xMax])}]
    } else {
      set strip_left [expr {max($left - $strip, [$core xMin])}]
      set strip_right $left
    }
    lappend blockages [odb::dbBlockage_create $block $strip_left [$below yMin] $strip_right [$above yMax]]

    lappend pairs [list $lower $upper]
  }
}
puts "Blocked [expr {[llength $blockages] / 2}] pin channels and the strips beyond their open ends"

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Open the channels and move each SRAM's cells beside their pins
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# Note each cell wired to a signal pin of a pair, with the pin and the side of the channel it faces
# This follows global placement, so that the buffers that it inserted on these nets are counted.
set members {}
foreach pair $pairs {
  lassign $pair lower upper
  foreach sram [list $lower $upper] side {up down} {
    foreach pin [$sram getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
          || [[$pin getMTerm] getName] eq "A_CLK"} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {![[$inst getMaster] isBlock] && ![dict exists $members $inst]} {
          dict set members $inst [list [$pin getBBox] $side]
        }
      }
    }
  }
}

# A register that a channel cell alone feeds, such as the capture register behind a pair's read
# multiplexer, belongs in the same channel
proc is_register {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}
set followers {}
dict for {inst place} $members {
  if {[is_register $inst]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend sinks [$other getInst]
      }
    }
    if {[llength $sinks] == 1 && [llength [$net getBTerms]] == 0} {
      set sink [lindex $sinks 0]
      if {[is_register $sink] && ![dict exists $members $sink] && ![dict exists $followers $sink]} {
        dict set followers $sink $place
      }
    }
  }
}
set members [dict merge $members $followers]

# Logic and registers that drive only channel cells, such as the load-enable multiplexer of a channel
# register or a register behind a pin's buffer, belong beside them, so that no net leaves the channel
# and comes back
set feeders {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $members $inst] || [$master isBlock] || [llength [$inst getITerms]] > 8} {
      continue
    }
    set place ""
    set loads 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set place ""
        break
      }
      foreach other [$net getITerms] {
        set sink [$other getInst]
        if {$sink eq $inst} {
          continue
        }
        if {![dict exists $members $sink]} {
          set place ""
          break
        }
        set sink_place [dict get $members $sink]
        if {$place eq ""} {
          set place $sink_place
        } elseif {abs([[lindex $place 0] yMin] - [[lindex $sink_place 0] yMin]) > 200 * $micron} {
          set place ""
          break
        }
        incr loads
      }
      if {$place eq ""} {
        break
      }
    }
    if {$place ne "" && $loads > 0} {
      dict set feeders $inst $place
    }
  }
  set members [dict merge $members $feeders]
}
puts "Moving [dict size $members] cells into the pin channels, [dict size $followers] of them registers\
  behind channel cells and [dict size $feeders] logic that feeds them"
dict for {inst place} $members {
  lassign $place box side
  set height [[$inst getMaster] getHeight]
  set y [expr {$side eq "up" ? [$box yMax] + 2 * $micron : [$box yMin] - 2 * $micron - $height}]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
}
fence_channels [dict keys $members]

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS)/5_1_place_global.odb
write_def $::env(RESULTS)/5_1_place_global.def
