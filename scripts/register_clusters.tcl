# Register clusters of clk_core

source flow/channel_nets.tcl

set odb $::env(CLUSTER_ODB)
set report $::env(CLUSTER_REPORT)
set grid [expr {[info exists ::env(CLUSTER_GRID)] ? $::env(CLUSTER_GRID) : "4 3"}]
lassign $grid columns rows
if {![file isfile $odb]} {
  error "register_clusters.tcl: $odb is missing"
}
puts "register_clusters.tcl: clk_core sinks of $odb, central region in $columns x $rows tiles"
read_db $odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc unit_of {name} {
  return [regsub {(\\?\[\d+\\?\]|__\d+__)$} [lindex [split $name .] 0] {}]
}

# Walk the clock from the port through buffers and clock gates to every register and SRAM
# Each register keeps the nearest gate above it, or none when it is free.
set registers {}
set srams {}
set gates [dict create]
set frontier [list [list [[$block findBTerm clk_core] getNet] ""]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        continue
      }
      if {[string match *lgcp* $master]} {
        dict set gates $inst {}
        lappend next [list [[$inst findITerm GCLK] getNet] $inst]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend next [list [[$inst findITerm X] getNet] $gate]
      } elseif {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
        lappend registers [list $inst {*}[centre $inst] $gate]
        if {$gate ne ""} {
          dict lappend gates $gate [lindex $registers end]
        }
      }
    }
  }
  set frontier $next
}
if {![llength $registers] || ![dict size $gates]} {
  error "register_clusters.tcl: found [llength $registers] registers and [dict size $gates] clock gates on clk_core"
}
puts "Found [llength $registers] registers, [dict size $gates] clock gates and [llength $srams] SRAMs on clk_core"

# Name each pin channel by the macros on its two sides
set channels [pin_channels]
if {![llength $channels]} {
  error "register_clusters.tcl: no pin channel found"
}
set channel_names {}
foreach channel $channels {
  lassign $channel left bottom right top
  set sides {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] < $right && [$box xMax] > $left
        && ([$box yMax] == $bottom || [$box yMin] == $top)} {
      lappend sides [regsub {\.u_sram$} [$inst getName] {}]
    }
  }
  lappend channel_names "channel [join [lsort $sides] { / }]"
}

# Put each register in its channel, or in a tile of the region outside the channels
set outside {}
foreach register $registers {
  lassign $register inst x y gate
  if {[channel_at $x $y $channels] < 0} {
    lappend outside $register
  }
}
set xs [lmap register $outside {lindex $register 1}]
set ys [lmap register $outside {lindex $register 2}]
set grid_left [tcl::mathfunc::min {*}$xs]
set grid_bottom [tcl::mathfunc::min {*}$ys]
set tile_width [expr {([tcl::mathfunc::max {*}$xs] - $grid_left) / double($columns) + 1}]
set tile_height [expr {([tcl::mathfunc::max {*}$ys] - $grid_bottom) / double($rows) + 1}]
set clusters [dict create]
foreach register $registers {
  lassign $register inst x y gate
  set index [channel_at $x $y $channels]
  if {$index >= 0} {
    set name [lindex $channel_names $index]
  } else {
    set column [expr {int(($x - $grid_left) / $tile_width)}]
    set row [expr {int(($y - $grid_bottom) / $tile_height)}]
    set name [format "tile %d,%d" $column $row]
  }
  dict lappend clusters $name $register
}

# Sinks, centre, box and main units of a list of registers
proc describe {members} {
  set gated 0
  set sum_x 0.0
  set sum_y 0.0
  set units [dict create]
  foreach member $members {
    lassign $member inst x y gate
    if {$gate ne ""} {
      incr gated
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr units [unit_of [$inst getName]]
  }
  set count [llength $members]
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $units]
  set main [join [lmap {unit number} [lrange $ranked 0 5] {string cat $unit " " $number}] ", "]
  return [list $count $gated [expr {$count - $gated}] [expr {$sum_x / $count / $::micron}] \
    [expr {$sum_y / $count / $::micron}] [expr {[tcl::mathfunc::min {*}$xs] / $::micron}] \
    [expr {[tcl::mathfunc::min {*}$ys] / $::micron}] [expr {[tcl::mathfunc::max {*}$xs] / $::micron}] \
    [expr {[tcl::mathfunc::max {*}$ys] / $::micron}] $main]
}

# Every channel and the region outside them must hold registers
foreach name $channel_names {
  if {![dict exists $clusters $name]} {
    error "register_clusters.tcl: $name holds no register"
  }
}
if {![llength $outside]} {
  error "register_clusters.tcl: no register lies outside the pin channels"
}

set channel [open $report w]
puts $channel "Register clusters of clk_core in $odb"
puts $channel [format "%d registers (%d gated, %d free), %d clock gates, %d SRAM clock pins; %d pin channels;\
  registers outside them in %d x %d tiles of %.1f x %.1f um from (%.1f, %.1f) um" [llength $registers] \
  [llength [lsearch -all -not -index 3 -exact $registers ""]] [llength [lsearch -all -index 3 -exact $registers ""]] \
  [dict size $gates] [llength $srams] [llength $channels] $columns $rows [expr {$tile_width / $micron}] \
  [expr {$tile_height / $micron}] [expr {$grid_left / $micron}] [expr {$grid_bottom / $micron}]]
puts $channel ""
puts $channel "Clusters: sinks, gated, free, centre (mean x, y) and box (x, y low to x, y high) in um, main units"
puts $channel [format "%-54s %5s %5s %5s %15s %33s  %s" cluster sinks gated free centre box units]
set total 0
foreach name [lsort -dictionary [dict keys $clusters]] {
  lassign [describe [dict get $clusters $name]] count gated free x y left bottom right top main
  incr total $count
  puts $channel [format "%-54s %5d %5d %5d %7.1f %7.1f   %7.1f %7.1f %7.1f %7.1f  %s" $name $count $gated $free \
    $x $y $left $bottom $right $top $main]
}
if {$total != [llength $registers]} {
  error "register_clusters.tcl: clusters hold $total registers of [llength $registers]"
}

# Clock gates with their registers, the spread of those registers, and the cluster of their centre
puts $channel ""
puts $channel "Clock gates: registers, their centre and box in um, mean and largest distance from the centre in um,\
  the cluster of the centre"
puts $channel [format "%-56s %-12s %5s %15s %15s %11s  %s" gate unit regs centre "box size" distance cluster]
set sizes {}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $gates]] {
  set members [dict get $gates $gate]
  if {![llength $members]} {
    puts $channel [format "%-56s %-12s %5d" [$gate getName] [unit_of [$gate getName]] 0]
    continue
  }
  lassign [describe $members] count gated free x y left bottom right top
  set distances [lmap member $members {
    expr {abs([lindex $member 1] / $micron - $x) + abs([lindex $member 2] / $micron - $y)}
  }]
  set index [channel_at [expr {$x * $micron}] [expr {$y * $micron}] $channels]
  if {$index >= 0} {
    set where [lindex $channel_names $index]
  } else {
    set where [format "tile %d,%d" [expr {int(($x * $micron - $grid_left) / $tile_width)}] \
      [expr {int(($y * $micron - $grid_bottom) / $tile_height)}]]
  }
  puts $channel [format "%-56s %-12s %5d %7.1f %7.1f %7.1f %7.1f %5.1f %5.1f  %s" [$gate getName] \
    [unit_of [$gate getName]] $count $x $y [expr {$right - $left}] [expr {$top - $bottom}] \
    [expr {[tcl::mathop::+ {*}$distances] / $count}] [tcl::mathfunc::max {*}$distances] $where]
  lappend sizes $count
}

# Gates by the number of leaves of 6 or 8 registers that their banks need
puts $channel ""
foreach {low high} {1 8 9 48 49 64 65 1000000} {
  set found [llength [lmap size $sizes {expr {$size >= $low && $size <= $high ? 1 : [continue]}}]]
  puts $channel [format "gates with %s registers: %d" [expr {$high > 1000 ? "over 64" : "$low to $high"}] $found]
}
close $channel
puts "Wrote $report"
