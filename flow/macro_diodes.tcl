# Antenna diodes at the SRAMs
#
# Every input pin of an SRAM, and every cell input that an SRAM output drives, has a diode of its own beside
# it on the same net. The router's antenna check does not count the wire inside a macro, and a rule deck that
# counts it, and credits a driver or diode only from the metal that joins it, reads the whole Metal2 piece at
# the pin against the gate. A diode in the first free row beside the pin is joined by that piece whatever the
# route above it does.
#
# At global route, after repair, each SRAM input gets a diode fixed in the nearest free place of the first
# rows beside its pin, or beyond the halo where the pin edge has one (the context and cross-product RAMs);
# where placed cells fill every place within reach, the diode takes one over a cell and the legalizer moves
# the cell aside. Each cell input that an SRAM drives gets a diode fixed in the same way beside the cell.
# Each later repair stage gives any pin whose net lost its diode that diode back, or a new one, and every
# routed stage checks that each pin has one.

# A pin is protected by a diode on its net within this many microns (Manhattan, centre to centre) beyond
# the first free row beside it
set ::macro_diode_reach 20.0

proc macro_diode_master {} {
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  if {$master eq "NULL"} {
    error "no master $::env(ANTENNA_CELL) for the SRAM pin diodes"
  }
  return $master
}

proc macro_box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Side of the macro whose edge holds the pin
proc macro_pin_side {iterm} {
  lassign [macro_box_centre [$iterm getBBox]] x y
  set macro [[$iterm getInst] getBBox]
  set edges [list \
    [expr {$y - [$macro yMin]}] south \
    [expr {[$macro yMax] - $y}] north \
    [expr {$x - [$macro xMin]}] west \
    [expr {[$macro xMax] - $x}] east]
  return [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
}

# Pins to protect: a list of {net iterm x y kind}, where x y is the pin's centre (an SRAM input, kind input
# or clock) or the cell's centre (a load of an SRAM output, kind load) in database units
proc macro_diode_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set kind [expr {[[$iterm getMTerm] getName] eq "A_CLK" ? "clock" : "input"}]
        lappend pins [concat [list $net $iterm] [macro_box_centre [$iterm getBBox]] $kind]
      } elseif {[$iterm isOutputSignal]} {
        # The cell inputs that the SRAM drives; an SRAM input on the net is taken with its own macro
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock]
              && [[$load_inst getMaster] getName] ne $::env(ANTENNA_CELL)} {
            lappend pins [concat [list $net $load] [macro_box_centre [$load_inst getBBox]] load]
          }
        }
      }
    }
  }
  return $pins
}

# Rows beside a macro edge, nearest first, that reach the given x: a list of {row distance}
proc macro_edge_rows {macro side x} {
  set block [ord::get_db_block]
  set box [$macro getBBox]
  set found {}
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {$x < [$rb xMin] || $x > [$rb xMax]} {
      continue
    }
    if {$side eq "north" && [$rb yMin] >= [$box yMax]} {
      set gap [expr {[$rb yMin] - [$box yMax]}]
    } elseif {$side eq "south" && [$rb yMax] <= [$box yMin]} {
      set gap [expr {[$box yMin] - [$rb yMax]}]
    } else {
      continue
    }
    lappend found [list $row $gap]
  }
  return [lsort -integer -index 1 $found]
}

# Occupied spans of each row, from the placed cells, the macros and the placement blockages
proc macro_diode_occupancy {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set rb [$row getBBox]
    dict set rows [$rb yMin] [$rb yMax]
  }
  set ::macro_diode_row_span $rows
  set ::macro_diode_taken [dict create]
  set ::macro_diode_hard [dict create]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} {
      continue
    }
    macro_diode_take [$inst getBBox] [expr {$status ne "PLACED"}]
  }
  foreach blockage [$block getBlockages] {
    macro_diode_take [$blockage getBBox] 1
  }
}

# Note a box as taken in the rows that it covers; a hard box (a macro, blockage or fixed cell) cannot be
# moved by the legalizer, a soft one (a placed cell) can
proc macro_diode_take {box {hard 1}} {
  set y_min [$box yMin]
  if {[dict exists $::macro_diode_row_span $y_min] && [$box yMax] <= [dict get $::macro_diode_row_span $y_min]} {
    set rows [list $y_min]
  } else {
    set rows {}
    dict for {row_min row_max} $::macro_diode_row_span {
      if {[$box yMin] < $row_max && [$box yMax] > $row_min} {
        lappend rows $row_min
      }
    }
  }
  foreach row_min $rows {
    dict lappend ::macro_diode_taken $row_min [list [$box xMin] [$box xMax]]
    if {$hard} {
      dict lappend ::macro_diode_hard $row_min [list [$box xMin] [$box xMax]]
    }
  }
}

# Whether a placement blockage covers the row at x
proc macro_row_blocked {row x} {
  set rb [$row getBBox]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set bb [$blockage getBBox]
    if {$x >= [$bb xMin] && $x <= [$bb xMax] && [$rb yMin] < [$bb yMax] && [$rb yMax] > [$bb yMin]} {
      return 1
    }
  }
  return 0
}

# Occupied spans of a row that come near the range from x1 to x2
proc macro_row_spans {row x1 x2 {taken macro_diode_taken}} {
  set rb [$row getBBox]
  set near {}
  if {[dict exists [set ::$taken] [$rb yMin]]} {
    foreach span [dict get [set ::$taken] [$rb yMin]] {
      if {[lindex $span 0] < $x2 && [lindex $span 1] > $x1} {
        lappend near $span
      }
    }
  }
  return $near
}

proc macro_span_free {row spans x1 x2} {
  set rb [$row getBBox]
  if {$x1 < [$rb xMin] || $x2 > [$rb xMax]} {
    return 0
  }
  foreach span $spans {
    if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Free place for a diode beside an SRAM pin, nearest the pin (Manhattan, from the first row that no blockage
# covers at the pin) among the rows within reach: {row x}, or {} if none
proc macro_diode_place {iterm master {taken macro_diode_taken}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  lassign [macro_box_centre [$iterm getBBox]] x y
  set side [macro_pin_side $iterm]
  if {$side ni {north south}} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on the $side edge; the SRAM diodes serve pins on a top or bottom edge"
  }
  set width [$master getWidth]
  # The reach is measured centre to centre, so the diode's own size comes off it
  set reach [expr {round($::macro_diode_reach * $micron) - [$master getHeight] - $width}]
  set first ""
  set best {}
  foreach entry [macro_edge_rows [$iterm getInst] $side $x] {
    lassign $entry row gap
    if {[macro_row_blocked $row $x]} {
      continue
    }
    if {$first eq ""} {
      set first $gap
    }
    set rise [expr {$gap - $first}]
    if {$rise > $reach || ([llength $best] && $rise >= [lindex $best 2])} {
      break
    }
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set centre [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
    set slide [expr {$reach - $rise}]
    set spans [macro_row_spans $row [expr {$centre - $slide - $site}] [expr {$centre + $slide + $width + $site}] $taken]
    for {set step 0} {$step * $site <= $slide} {incr step} {
      if {[llength $best] && $rise + $step * $site >= [lindex $best 2]} {
        break
      }
      set found 0
      foreach sign {1 -1} {
        set x1 [expr {$centre + $sign * $step * $site}]
        if {[macro_span_free $row $spans $x1 [expr {$x1 + $width}]]} {
          set best [list $row $x1 [expr {$rise + $step * $site}]]
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  return [lrange $best 0 1]
}

# Free place for a diode beside a cell at the point x y, nearest the point (Manhattan, centre to centre) among
# the rows within reach above and below it: {row x}, or {} if none
proc macro_diode_place_near {x y master {taken macro_diode_taken}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set width [$master getWidth]
  set half_height [expr {[$master getHeight] / 2}]
  set reach [expr {round($::macro_diode_reach * $micron) - $width}]
  set rows {}
  foreach row [$block getRows] {
    set rb [$row getBBox]
    set rise [expr {abs(([$rb yMin] + $half_height) - $y)}]
    if {$rise <= $reach && $x >= [$rb xMin] && $x <= [$rb xMax]} {
      lappend rows [list $row $rise]
    }
  }
  set best {}
  foreach entry [lsort -integer -index 1 $rows] {
    lassign $entry row rise
    if {[llength $best] && $rise >= [lindex $best 2]} {
      break
    }
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set centre [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
    set slide [expr {$reach - $rise}]
    set spans [macro_row_spans $row [expr {$centre - $slide - $site}] [expr {$centre + $slide + $width + $site}] $taken]
    for {set step 0} {$step * $site <= $slide} {incr step} {
      if {[llength $best] && $rise + $step * $site >= [lindex $best 2]} {
        break
      }
      set found 0
      foreach sign {1 -1} {
        set x1 [expr {$centre + $sign * $step * $site}]
        if {[macro_span_free $row $spans $x1 [expr {$x1 + $width}]]} {
          set best [list $row $x1 [expr {$rise + $step * $site}]]
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  return [lrange $best 0 1]
}

# Distance from an SRAM pin to the first row beside it that no blockage covers
proc macro_first_row {iterm} {
  lassign [macro_box_centre [$iterm getBBox]] x y
  foreach entry [macro_edge_rows [$iterm getInst] [macro_pin_side $iterm] $x] {
    lassign $entry row gap
    if {![macro_row_blocked $row $x]} {
      return $gap
    }
  }
  return 0
}

# Whether a diode on the net lies within reach of the point
proc macro_pin_protected {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(ANTENNA_CELL)} {
      continue
    }
    lassign [macro_box_centre [$inst getBBox]] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Pins without a diode within reach, as a list of {net iterm x y kind}
proc unprotected_macro_pins {} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$::macro_diode_reach * $micron}]
  set open {}
  foreach pin [macro_diode_pins] {
    lassign $pin net iterm x y kind
    set extra [expr {$kind in {input clock} ? [macro_first_row $iterm] : 0}]
    if {![macro_pin_protected $net $x $y [expr {$reach + $extra}]]} {
      lappend open $pin
    }
  }
  return $open
}

# Move a pin diode that was left on a net without SRAM pins, as when repair put a buffer before the pin, back
# onto the net of an unprotected pin within reach. connect is the command that moves a diode's pin to a net.
# Returns the nets that changed.
proc rehome_macro_diodes {{connect macro_diode_connect}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {$::macro_diode_reach * $micron}]
  set served [dict create]
  foreach pin [macro_diode_pins] {
    dict set served [[lindex $pin 0] getName] 1
  }
  set orphans {}
  foreach inst [$block getInsts] {
    if {![string match macro_diode_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || ![dict exists $served [$net getName]]} {
      lappend orphans $inst
    }
  }
  # Pair pins and diodes nearest first, so that each pin takes back its own diode before a neighbour's
  set pairs {}
  foreach pin [unprotected_macro_pins] {
    lassign $pin net iterm x y kind
    set extra [expr {$kind in {input clock} ? [macro_first_row $iterm] : 0}]
    foreach diode $orphans {
      lassign [macro_box_centre [$diode getBBox]] dx dy
      set gap [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$gap <= $reach + $extra} {
        lappend pairs [list $gap $net $iterm $diode]
      }
    }
  }
  set changed {}
  set done [dict create]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair gap net iterm diode
    if {[dict exists $done $iterm] || [dict exists $done $diode]} {
      continue
    }
    dict set done $iterm 1
    dict set done $diode 1
    set old [[$diode findITerm A] getNet]
    if {$old ne "NULL"} {
      lappend changed $old
    }
    $connect [$diode findITerm A] $net
    lappend changed $net
  }
  set orphans [lmap diode $orphans {expr {[dict exists $done $diode] ? [continue] : $diode}}]
  puts "SRAM pin diodes: [expr {[llength $changed] > 0 ? [llength [lsort -unique $changed]] : 0}] nets changed,\
    diodes moved back onto the nets of their pins; [llength $orphans] diodes left on nets without SRAM pins"
  return [lsort -unique $changed]
}

proc macro_diode_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Give every unprotected pin a diode: first one that repair left on another net, else a new one, fixed in the
# nearest free place beside the SRAM pin or the cell within reach, or over a placed cell, which the caller's
# legalization then moves aside; with over_cells 0, as where the caller locks the placed cells, a pin without a
# free place within reach stops the stage. Returns the new instances; ::macro_diode_nets holds the nets of the moved diodes.
proc add_macro_diodes {{kinds {input clock load}} {over_cells 1}} {
  set block [ord::get_db_block]
  set master [macro_diode_master]
  set micron [$block getDbUnitsPerMicron]
  set ::macro_diode_nets [rehome_macro_diodes]
  macro_diode_occupancy
  set index 0
  set displacing 0
  set added {}
  set open [unprotected_macro_pins]
  foreach pin [lsort -integer -index 2 $open] {
    lassign $pin net iterm x y kind
    if {$kind ni $kinds} {
      continue
    }
    while {[$block findInst "macro_diode_$index"] ne "NULL"} {
      incr index
    }
    set name "macro_diode_$index"
    if {$kind in {input clock}} {
      set place [macro_diode_place $iterm $master]
    } else {
      set place [macro_diode_place_near $x $y $master]
    }
    if {![llength $place] && !$over_cells} {
      error "no free place within reach for a diode beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![llength $place]} {
      # Where placed cells fill every place within reach, the diode takes one over a cell, and the
      # legalizer moves that cell aside
      if {$kind in {input clock}} {
        set place [macro_diode_place $iterm $master macro_diode_hard]
      } else {
        set place [macro_diode_place_near $x $y $master macro_diode_hard]
      }
      if {![llength $place]} {
        error "no place within reach for a diode beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      incr displacing
    }
    lassign $place row dx
    set diode [odb::dbInst_create $block $master $name]
    $diode setOrient [$row getOrient]
    $diode setLocation $dx [[$row getBBox] yMin]
    $diode setPlacementStatus FIRM
    macro_diode_take [$diode getBBox]
    [$diode findITerm A] connect $net
    lappend added $diode
  }
  puts "SRAM pin diodes: [llength [macro_diode_pins]] pins, [llength $open] without a diode, [llength $added] new diodes\
    ($kinds), $displacing of them over a placed cell"
  return $added
}

# Fail where a pin still has no diode within reach, naming up to ten of them
proc check_macro_diodes {} {
  set open [unprotected_macro_pins]
  if {![llength $open]} {
    puts "SRAM pin diodes: every one of [llength [macro_diode_pins]] pins has a diode within\
      $::macro_diode_reach um of it or of its first free row"
    return
  }
  foreach pin [lrange $open 0 9] {
    lassign $pin net iterm x y kind
    puts "SRAM pin diodes: $kind [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] has none in reach"
  }
  error "SRAM pin diodes: [llength $open] pins have no diode in reach"
}
