# Global route
source flow/common.tcl
source flow/channel_nets.tcl
source flow/macro_diodes.tcl
load_stage $::env(RESULTS)/6_cts.odb {slow fast}
set ::clock_tree_built 1
read_constraints func
free_scan_controls
set_dont_use $::env(DONT_USE_CELLS)
set_layers

# Keep room on Metal2 and Metal3 for pin access
set_global_routing_layer_adjustment Metal2 $::env(LAYER_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(LAYER_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUST_ABOVE)

# Buffer the long nets that leave a channel at its open end, before the routes are built
# The buffers go in ahead of any estimate, since cells added to the database after the estimate from
# the global routes stopped the next one (EST-0104).
buffer_channel_exits route $::env(CHANNEL_EXIT_LENGTH)
detailed_placement

global_route -congestion_report_file $::env(REPORTS)/7_congestion.rpt -verbose

# Give every net that meets a pin channel its own buffer at the open end, and legalize
estimate_parasitics -global_routing
puts "Timing at global route, before repair:"
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
split_channel_nets route
evict_channel_cells
detailed_placement
global_route -end_incremental
check_placement -verbose

# Lift the channel fences, which only held the legalizer, so that repair and diodes can go anywhere
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[string match "channel_*" [$region getName]]} {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# Repair with parasitics from the global routes, rerouting only the nets that moved
# Repair comes after the channel work, since moving a cell out of a channel lengthens its nets. The
# setup margin covers the extracted delay of long nets, which run 007 read up to 1.07 ns worse than the
# global routes had estimated.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_buffering -repair_tns 100 -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/7_congestion_repaired.rpt
check_placement -verbose

# Give every SRAM input, and every cell input that an SRAM output drives, a diode beside it
# A cell that the legalizer moves aside for a diode can leave its own diode behind, so up to three passes
global_route -start_incremental
for {set pass 0} {$pass < 3 && [llength [unprotected_macro_pins]]} {incr pass} {
  add_macro_diodes
  detailed_placement
}
global_route -end_incremental
check_placement -verbose
check_macro_diodes

# Protect the other gates with diodes where a long wire collects charge
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 30
check_placement -verbose

# Connect and check the supplies of the added cells
global_connect
check_supply_pins

estimate_parasitics -global_routing
puts "Timing at global route, after repair:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_latency clk_core

write_db $::env(RESULTS)/7_route_global.odb
