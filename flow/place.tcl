# Repair, detailed placement and scan stitching
source flow/common.tcl
source flow/channel_nets.tcl
load_stage $::env(RESULTS)/5_2_spares.odb
read_constraints func
free_scan_controls
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

estimate_parasitics -placement
repair_design
evict_channel_cells
detailed_placement
source flow/scan_stitch.tcl

# Repair the stitched scan paths and the slowest paths, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
split_channel_nets place
evict_channel_cells

# Legalize, reaching further where a repair buffer landed beyond the default displacement of any free site
if {[catch {detailed_placement} message]} {
  puts "Detailed placement failed ($message), trying again with a wider reach"
  detailed_placement -max_displacement {2000 400}
}
check_placement -verbose

# Connect and check the supplies of the added cells
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS)/5_place.odb
write_def $::env(RESULTS)/5_place.def
