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

# Give each constant load its own tie cell
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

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

# Report cells and area
set micron [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
puts [format "Scan netlist: %d instances, %.0f um2 including macros" $cells $area]

write_db $::env(RESULTS)/2_scan.odb
