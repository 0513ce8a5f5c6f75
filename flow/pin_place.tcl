# Pin placement by edge

set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $micron}]
set die_bottom [expr {double([$die yMin]) / $micron}]
set die_right [expr {double([$die xMax]) / $micron}]
set die_top [expr {double([$die yMax]) / $micron}]

# Expand the edge patterns in order, buses by index
proc edge_pins {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $patterns {
    set matched {}
    set escaped [string map {[ \\[ ] \\]} $pattern]
    foreach name $names {
      if {[string match $escaped $name] && $name ni $found} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base index
        lappend matched [list $name [expr {$index eq "" ? -1 : $index}]]
      }
    }
    if {![llength $matched]} {
      error "pin pattern $pattern matches no port"
    }
    foreach entry [lsort -integer -index 1 $matched] {
      lappend found [lindex $entry 0]
    }
  }
  return $found
}

# Stretches of an edge that no macro or its halo shadows
proc free_spans {edge} {
  if {$edge in {west east}} {
    set spans [list [list $::core_bottom $::core_top]]
  } else {
    set spans [list [list $::core_left $::core_right]]
  }
  foreach inst $::macros {
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $::micron}]
    set bottom [expr {double([$box yMin]) / $::micron}]
    set right [expr {double([$box xMax]) / $::micron}]
    set top [expr {double([$box yMax]) / $::micron}]
    switch $edge {
      west {set near [expr {$left - $::core_left < $::halo}]; set low $bottom; set high $top}
      east {set near [expr {$::core_right - $right < $::halo}]; set low $bottom; set high $top}
      south {set near [expr {$bottom - $::core_bottom < $::halo}]; set low $left; set high $right}
      north {set near [expr {$::core_top - $top < $::halo}]; set low $left; set high $right}
    }
    if {!$near} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span start end
      if {$start < $low} {
        lappend kept [list $start [expr {min($end, $low)}]]
      }
      if {$end > $high} {
        lappend kept [list [expr {max($start, $high)}] $end]
      }
    }
    set spans $kept
  }
  set wide {}
  foreach span $spans {
    if {[lindex $span 1] - [lindex $span 0] >= $::env(PIN_SPAN_MIN)} {
      lappend wide $span
    }
  }
  return $wide
}

# Spread the pins of an edge evenly over its free stretches, centred where there is room to spare
proc place_edge {edge patterns layer pitch} {
  set pins [edge_pins $patterns]
  set spans [free_spans $edge]
  set length 0.0
  foreach span $spans {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {min($length / [llength $pins], $::env(PIN_STEP_MAX))}]
  if {$step < 2 * $pitch} {
    error [format "edge %s has %.1f um free for %d pins" $edge $length [llength $pins]]
  }
  set along [expr {($length - ([llength $pins] - 1) * $step) / 2}]
  foreach pin $pins {
    set position {}
    set offset $along
    foreach span $spans {
      lassign $span start end
      if {$offset < $end - $start} {
        set position [expr {$start + $offset}]
        break
      }
      set offset [expr {$offset - ($end - $start)}]
    }
    set position [expr {$pitch * round($position / $pitch)}]
    switch $edge {
      west {set location [list $::die_left $position]; set size {1.0 0.2}}
      east {set location [list $::die_right $position]; set size {1.0 0.2}}
      south {set location [list $position $::die_bottom]; set size {0.2 1.0}}
      north {set location [list $position $::die_top]; set size {0.2 1.0}}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
  puts [format "Placed %d pins on the %s edge at a %.1f um step" [llength $pins] $edge $step]
  return $pins
}

set placed {}
lappend placed {*}[place_edge west $::env(PINS_WEST) $::env(PIN_LAYER_EDGE_WEST_EAST) 0.42]
lappend placed {*}[place_edge east $::env(PINS_EAST) $::env(PIN_LAYER_EDGE_WEST_EAST) 0.42]
lappend placed {*}[place_edge north $::env(PINS_NORTH) $::env(PIN_LAYER_EDGE_NORTH_SOUTH) 0.48]
lappend placed {*}[place_edge south $::env(PINS_SOUTH) $::env(PIN_LAYER_EDGE_NORTH_SOUTH) 0.48]

# Check that every port has exactly one place
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set count [llength [lsearch -all -exact $placed $name]]
  if {$count != 1} {
    error "port $name is placed $count times"
  }
}
