# Power of the clock network at the clock tree stage, on estimated wires, at the typical corner
# The switching activity is OpenSTA's default (clock nets toggle at their clock), so the figure compares
# trees with each other; sign-off's power on the locked workload is the figure that counts.
# Usage: STAGE_ODB=path/6_cts.odb openroad -no_init -no_splash -exit scripts/clock_stage_power.tcl
source flow/common.tcl
if {![file exists $::env(STAGE_ODB)]} {
  error "no database at $::env(STAGE_ODB)"
}
foreach lib [concat $::env(STD_LIB_TYP) $::env(SRAM_LIBS_TYP)] {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set ::clock_tree_built 1
read_constraints func
set_layers
estimate_parasitics -placement

# Clock cells and capacitance of clk_core's nets by sigtype CLOCK
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {lgcp} $master]} {
    dict incr cells $master
    continue
  }
  set out [$inst findITerm X]
  if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
    dict incr cells $master
  }
}
puts "Clock cells: $cells"
report_power
