# Power grid
source flow/common.tcl
load_stage $::env(RESULTS)/3_floorplan.odb

# Connect the supply pins of cells and macros
# global_connect skips cells marked do-not-touch, so the flag is lifted from the RTL's ties meanwhile.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and Metal5 stripes under TopMetal1 stripes, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRIPE_TOPMETAL1_WIDTH) \
  -pitch $::env(STRIPE_TOPMETAL1_PITCH) -offset [expr {$::env(STRIPE_TOPMETAL1_PITCH) / 4}]

# Centre the Metal5 stripes between two rails
# Metal5 runs parallel to the rails. A stripe over a rail of the other net blocks that rail's via stack
# along its whole length (PDN-0179), so each stripe lies in the middle of a row, clear of both stacks.
set row_height [expr {double([[[lindex [[ord::get_db] getLibs] 0] findSite CoreSite] getHeight]) \
  / [[ord::get_db_block] getDbUnitsPerMicron]}]
set metal5_pitch $::env(STRIPE_METAL5_PITCH)
if {abs($metal5_pitch / $row_height / 2 - round($metal5_pitch / $row_height / 2)) > 1e-6} {
  error "STRIPE_METAL5_PITCH of $metal5_pitch um is not an even number of rows"
}
set metal5_offset [expr {$row_height * (round($metal5_pitch / 4 / $row_height) + 0.5)}]
add_pdn_stripe -grid core -layer Metal5 -width $::env(STRIPE_METAL5_WIDTH) -pitch $metal5_pitch -offset $metal5_offset

# Join rails and stripes to TopMetal1 only
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid: Metal5 stripes across the Metal4 supply pins of every SRAM, tied to TopMetal1
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRIPE_WIDTH) \
  -pitch $::env(MACRO_STRIPE_PITCH) -offset [expr {$::env(MACRO_STRIPE_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin reaches the grid
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(RESULTS)/4_pdn.odb
