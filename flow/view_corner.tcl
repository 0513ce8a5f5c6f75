# Parasitics and timing model of one corner
source flow/common.tcl
set corner $::env(CORNER)
set key [string toupper $corner]
set name $::env(CORNER_$key)
set views $::env(VIEWS)
set top $::env(TOP)
foreach lib [concat $::env(STD_LIB_$key) $::env(SRAM_LIBS_$key)] {
  read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb

set spef $views/${top}_$name.spef
extract_corner $corner $spef
read_spef $spef

# Time the block from its own constraints, but without the port drivers
# The chip's drivers replace them, and a driving cell would be counted into every arc of the model.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints func
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top}_$name -cell_name $top $views/${top}_$name.lib
