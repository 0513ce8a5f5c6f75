# Netlist import and scan replacement
source flow/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(TOP)

# Keep the tie cells that the RTL places itself
# A metal change flips their level later, so they keep their names and loads. Ties that synthesis
# added have generated names, which begin with an underscore.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tielo sg13g2_tiehi} && ![string match "_*" [$inst getName]]} {
    set_dont_touch [$inst getName]
    puts "Keeping tie [$inst getName]"
  }
}

# Share tie cells, at most 8 pins a cell, among the cells of one module or the neighbouring pins of one macro
# A tie for each flop without a reset would add over 5,000 cells. Flops of one module are placed together,
# so the shared tie nets stay short.
set db [ord::get_db]
set tie_fanout 8
foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set groups [dict create]
  set pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} {
        continue
      }
      if {[[$load getMaster] isBlock]} {
        dict lappend groups [$load getName] [list [[[$iterm getMTerm] getBBox] xMin] $iterm]
      } else {
        set module ""
        regexp {^(.*)\.[^.]*$} [$load getName] -> module
        dict lappend groups $module [list [$load getName] $iterm]
      }
      incr pins
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set count 0
  foreach key [lsort [dict keys $groups]] {
    set loads [lsort -dictionary -index 0 [dict get $groups $key]]
    for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
      set tie [odb::dbInst_create $block [$db findMaster $master] ${master}_$count]
      set net [odb::dbNet_create $block ${master}_$count]
      [$tie findITerm $port] connect $net
      foreach entry [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $net
      }
      incr count
    }
  }
  puts "Tied $pins pins with $count $master cells"
}

# Remove the buffers that ABC added
remove_buffers

# Swap every flop except synchronizer stages for its scan twin
array set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists scan_twin($master)]} {
    continue
  }
  set name [$inst getName]
  if {[string match "*sync_stage*" $name]} {
    lappend kept $name
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master)] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan replacement: $swapped flops swapped, [llength $kept] synchronizer stages kept"
foreach name [lsort $kept] {
  puts "  kept $name"
}

# Report cells and area, and the logic without ties and buffers
set micron [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set ties 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  switch -glob [$master getName] {
    sg13g2_tie* {incr ties}
    sg13g2_buf_* {incr buffers}
  }
}
puts [format "Scan netlist: %d instances, %.0f um2 including macros" $cells $area]
puts [format "Scan netlist: %d cells without %d ties and %d buffers" [expr {$cells - $ties - $buffers}] $ties $buffers]

write_db $::env(RESULTS)/2_scan.odb
