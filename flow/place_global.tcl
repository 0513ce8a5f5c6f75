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

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS)/5_1_place_global.odb
write_def $::env(RESULTS)/5_1_place_global.def
