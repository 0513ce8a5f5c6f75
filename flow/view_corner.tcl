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

# Extract with the kit's nominal rules, then scale the capacitance for this corner as sign-off does
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $views/${top}_$name.spef
write_spef $spef.nominal
set channel [open $spef.nominal]
set text [read $channel]
close $channel
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  error "$spef.nominal has no capacitance unit of 1 PF to scale"
}
set channel [open $spef w]
puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $::env(RC_SCALE_$key) PF"] $text]
close $channel
file delete $spef.nominal
unset text
read_spef $spef

# Time the block from its own constraints, but without the port drivers
# The chip's drivers replace them, and a driving cell would be counted into every arc of the model.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints func
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top}_$name -cell_name $top $views/${top}_$name.lib
