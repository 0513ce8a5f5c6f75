# Channel net splitting

# A net with pins in the pin channels of two facing pairs, or in one channel and outside it, must
# leave the channel through its open end. The router cannot cross the macros between channels on
# Metal2 or Metal4, and took the straight path over them in overflow rather than the detour through
# the open ends. So each channel whose pins do not hold the driver gets its own buffer, or its own tie,
# just beyond its open end, and the rest of the net stays outside the macro columns.

# Find each pin channel between a pair of facing macros, with the point beyond its open end
proc pin_channels {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach [expr {round(($::env(MACRO_HALO) + 6) * $micron)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set channels {}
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
      set middle [expr {([$below yMax] + [$above yMin]) / 2}]
      if {$left <= [$core xMin]} {
        set mouth [list [expr {$right + $reach}] $middle]
      } else {
        set mouth [list [expr {$left - $reach}] $middle]
      }
      lappend channels [list $left [$below yMax] $right [$above yMin] $mouth]
    }
  }
  return $channels
}

proc channel_of {iterm channels} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$inst getLocation] x y
  }

  return [channel_at $x $y $channels]
}

# Count a macro pin on the channel's edge as inside it
proc channel_at {x y channels} {
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set index 0
  foreach channel $channels {
    lassign $channel left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom - $margin && $y < $top + $margin} {
      return $index
    }
    incr index
  }
  return -1
}

# Give each channel of a net that lacks the driver its own buffer or tie at the open end
proc split_channel_nets {tag} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set channels [pin_channels]
  set buffers 0
  set ties 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
      continue
    }
    set driver ""
    set groups [dict create]
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK}} {
        set clock 1
        break
      }
      set channel [channel_of $iterm $channels]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_channel $channel
      } elseif {$channel >= 0} {
        dict lappend groups $channel $iterm
      }
    }
    if {$clock || $driver eq "" || [$net isDoNotTouch]} {
      continue
    }
    if {$driver_channel < 0 && [dict size $groups] < 2} {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    foreach channel [dict keys $groups] {
      if {$channel == $driver_channel} {
        continue
      }
      lassign [lindex [lindex $channels $channel] 4] x y
      set loads [dict get $groups $channel]
      if {[string match "sg13g2_tie*" $driver_master]} {
        if {[$driver_inst isDoNotTouch]} {
          continue
        }

        # Give the loads a tie of their own, inside the channel beside the first load
        set tie [odb::dbInst_create $block [$db findMaster $driver_master] "${tag}_tie_$ties"]
        lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
        $tie setLocation $load_x $load_y
        $tie setPlacementStatus PLACED
        join_channel $tie $channels
        set tie_net [odb::dbNet_create $block "${tag}_tie_${ties}_net"]
        [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
        foreach load $loads {
          $load disconnect
          $load connect $tie_net
        }
        incr ties
      } else {
        # Drive the loads from a buffer beyond the open end
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "${tag}_buffer_$buffers"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set buffer_net [odb::dbNet_create $block "${tag}_buffer_${buffers}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        foreach load $loads {
          $load disconnect
          $load connect $buffer_net
        }
        incr buffers
      }
    }
  }
  puts "Channel nets ($tag): $buffers buffers and $ties ties added at [llength $channels] pin channels"
}

# Buffer the long nets that leave a channel at its open end
# A register in a channel whose loads lie far outside drove up to 1,200 um of wire through the open end,
# 331 fF at the slow corner in run 010, and the repair on the extraction left it. A buffer at the open
# end drives the loads outside, and the register keeps its loads inside the channel.
proc buffer_channel_exits {tag length_max} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set channels [pin_channels]
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net isDoNotTouch]
        || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set outside {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[channel_of $iterm $channels] < 0} {
        lappend outside $iterm
      }
    }
    if {$driver eq "" || ![llength $outside] || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set channel [channel_of $driver $channels]
    if {$channel < 0} {
      continue
    }

    # Estimate the wire as the way to the open end plus the half perimeter of the loads outside
    lassign [lindex [lindex $channels $channel] 4] mouth_x mouth_y
    lassign [[$driver getInst] getLocation] x y
    set left $mouth_x
    set right $mouth_x
    set bottom $mouth_y
    set top $mouth_y
    foreach iterm $outside {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set left [expr {min($left, $load_x)}]
      set right [expr {max($right, $load_x)}]
      set bottom [expr {min($bottom, $load_y)}]
      set top [expr {max($top, $load_y)}]
    }
    set length [expr {double(abs($x - $mouth_x) + abs($y - $mouth_y) + $right - $left + $top - $bottom) / $micron}]
    if {$length <= $length_max} {
      continue
    }

    set buffer [odb::dbInst_create $block $master "${tag}_exit_$buffers"]
    $buffer setLocation $mouth_x $mouth_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${tag}_exit_${buffers}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $outside {
      $iterm disconnect
      $iterm connect $output
    }
    incr buffers
  }
  puts "Channel exits ($tag): $buffers nets over $length_max um buffered at the open end"
}

# Fence each pin channel for the cells that serve its macros
# Repair and timing buffers that only pass through a channel were legalized into it and took the
# tracks at its open end, so every channel is an exclusive region. Cells outside its group are kept out.
proc fence_channels {cells} {
  set block [ord::get_db_block]
  set channels [pin_channels]
  set index 0
  foreach channel $channels {
    lassign $channel left bottom right top
    set region [odb::dbRegion_create $block "channel_$index"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    odb::dbGroup_create $region "channel_${index}_cells"
    incr index
  }
  set fenced 0
  foreach inst $cells {
    if {[join_channel $inst $channels]} {
      incr fenced
    }
  }
  puts "Fenced $fenced cells in [llength $channels] pin channels"
}

# Add a cell that lies in a channel to that channel's group
proc join_channel {inst channels} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set index 0
  foreach channel $channels {
    lassign $channel left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set group [$block findGroup "channel_${index}_cells"]
      if {$group eq "NULL"} {
        return 0
      }
      $group addInst $inst
      return 1
    }
    incr index
  }
  return 0
}

# Give the loads of a clock net in each other channel a buffer of their own inside that channel
# A tree buffer beside the east column drove registers in two pairs' channels, and its net ran out of
# one channel and into the next through both open ends, 264 ps of clock slew at the typical corner in
# run 010. Where the driver lies outside every channel, the channel nearest to it keeps its loads.
proc split_channel_clock_nets {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set channels [pin_channels]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_channel [channel_of $iterm $channels]
      } else {
        dict lappend groups [channel_of $iterm $channels] $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set away {}
    foreach channel [dict keys $groups] {
      if {$channel >= 0 && $channel != $driver_channel} {
        lappend away $channel
      }
    }
    if {![llength $away] || ($driver_channel < 0 && [llength $away] == 1)} {
      continue
    }

    # Keep the nearest channel on the net when the driver lies outside all of them
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set centres [dict create]
    foreach channel $away {
      set sum_x 0
      set sum_y 0
      foreach iterm [dict get $groups $channel] {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set loads [llength [dict get $groups $channel]]
      dict set centres $channel [list [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]
    }
    if {$driver_channel < 0} {
      set nearest [lindex [lsort -integer -index 1 [lmap channel $away {
        lassign [dict get $centres $channel] x y
        list $channel [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      }]] 0 0]
      set away [lsearch -all -inline -not -exact $away $nearest]
    }

    # Drive each other channel's loads from a buffer at their centre
    foreach channel $away {
      lassign [lindex $channels $channel] left bottom right top
      lassign [dict get $centres $channel] x y
      set x [expr {min(max($x, $left), $right - [$master getWidth])}]
      set y [expr {min(max($y, $bottom), $top - [$master getHeight])}]
      set buffer [odb::dbInst_create $block $master clkbuf_leaf_channel_$count]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_leaf_channel_$count]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach iterm [dict get $groups $channel] {
        $iterm disconnect
        $iterm connect $output
      }
      incr count
    }
  }
  puts "Gave $count channel groups of clock loads their own buffer"
  return $count
}

# Count the clock nets whose driver and sinks lie in more than one channel
# A buffer's input is left out, since a buffer serving another channel must be reached from outside it.
proc cross_channel_clock_nets {} {
  set channels [pin_channels]
  set crossing 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set inside {}
    foreach iterm [$net getITerms] {
      set channel [channel_of $iterm $channels]
      if {$channel >= 0 && ([$iterm isOutputSignal]
          || ![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]])} {
        lappend inside $channel
      }
    }
    if {[llength [lsort -unique $inside]] > 1} {
      puts "Clock net [$net getName] runs in channels [lsort -unique $inside]"
      incr crossing
    }
  }
  return $crossing
}

# Keep the clock cells that lie in a channel, and move one whose loads all lie in another channel there
# The tree builder places a buffer at the centre of its loads' cluster, which for the loads of one channel
# can fall in the next channel over, and its net would then leave through one mouth and come back through
# the other. A clock cell outside the channels stays where it is, since its net enters through the mouth.
proc join_channel_clock_cells {} {
  set block [ord::get_db_block]
  set channels [pin_channels]
  set joined 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set output $net
      }
    }
    set channel [channel_of [lindex [$inst getITerms] 0] $channels]
    if {$output eq "" || $channel < 0} {
      continue
    }

    # Find the channels of the loads, and their centre
    set load_channels {}
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lappend load_channels [channel_of $iterm $channels]
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    set load_channels [lsort -unique $load_channels]
    if {$count && [llength $load_channels] == 1 && [lindex $load_channels 0] >= 0
        && [lindex $load_channels 0] != $channel} {
      lassign [lindex $channels [lindex $load_channels 0]] left bottom right top
      set x [expr {min(max($sum_x / $count, $left), $right - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($sum_y / $count, $bottom), $top - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
    if {[join_channel $inst $channels]} {
      incr joined
    }
  }
  puts "Joined $joined clock cells to their pin channels, $moved of them moved to the channel of their loads"
}

# Move cells that belong to no channel out through the channel's open end
# Repair inserts buffers along a wire, also inside a channel or over a macro of the edge columns, and
# the legalizer would have to move them further than it searches to leave the fence or the macro.
proc evict_channel_cells {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($::env(MACRO_HALO) * $micron)}]
  set reach [expr {round(($::env(MACRO_HALO) + 6) * $micron)}]

  # Note the channels and the macros of the west and east columns, with the x beyond their open side
  set areas {}
  foreach channel [pin_channels] {
    lassign $channel left bottom right top mouth
    lappend areas [list $left $bottom $right $top [lindex $mouth 0]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set edge [expr {2 * $micron}]
    if {[$box xMin] <= [$core xMin] + $edge} {
      lappend areas [list [$box xMin] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + $halo}] [expr {[$box xMax] + $reach}]]
    } elseif {[$box xMax] >= [$core xMax] - $edge} {
      lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [$box xMax] \
        [expr {[$box yMax] + $halo}] [expr {[$box xMin] - $reach}]]
    }
  }

  set channels [pin_channels]
  set moved 0
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }

    # Keep a cell that has a net wholly inside its channel, such as a buffer before a macro pin or
    # behind a capture register, and move out only those that pass through
    set channel [channel_of [lindex [$inst getITerms] 0] $channels]
    if {$channel >= 0 && [internal_to_channel $inst $channel $channels]} {
      join_channel $inst $channels
      incr joined
      continue
    }
    lassign [$inst getLocation] x y
    foreach area $areas {
      lassign $area left bottom right top exit
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        $inst setLocation $exit $y
        incr moved
        break
      }
    }
  }
  puts "Moved $moved cells out of the pin channels and the edge columns, kept $joined in their channels"
}

proc internal_to_channel {inst channel channels} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
      continue
    }
    set inside 1
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [channel_of $other $channels] != $channel} {
        set inside 0
        break
      }
    }
    if {$inside} {
      return 1
    }
  }
  return 0
}
