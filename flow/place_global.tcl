# Global placement
source flow/common.tcl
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
# beside their pins. The nets leaving a channel turn in a strip beyond its open end, which stays
# blocked for cells, since the vertical layers there are all that these nets have.
set micron [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set blockages {}
set members {}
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

    # Keep a strip beyond the channel's open end free of cells
    set strip [expr {round($::env(CHANNEL_STRIP) * $micron)}]
    set core [$block getCoreArea]
    if {$left <= [$core xMin]} {
      set strip_left $right
      set strip_right [expr {min($right + $strip, [$core xMax])}]
    } else {
      set strip_left [expr {max($left - $strip, [$core xMin])}]
      set strip_right $left
    }
    odb::dbBlockage_create $block $strip_left [$below yMin] $strip_right [$above yMax]

    # Note each cell wired to a signal pin, with the pin and the side of the channel it faces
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
}
puts "Blocked [llength $blockages] pin channels and their strips for [dict size $members] cells"

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Open the channels and move each SRAM's cells beside their pins
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {inst place} $members {
  lassign $place box side
  set height [[$inst getMaster] getHeight]
  set y [expr {$side eq "up" ? [$box yMax] + 2 * $micron : [$box yMin] - 2 * $micron - $height}]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS)/5_1_place_global.odb
write_def $::env(RESULTS)/5_1_place_global.def
