# Abstract, netlist and constraints of the routed block, one mode a session
source flow/common.tcl
load_stage $::env(RESULTS)/6_final.odb
set views $::env(VIEWS)
set top $::env(TOP)
set mode $::env(MODE)

if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $views/$top.v
}

# Write the mode's constraints as the timer holds them once the tree is built
# The port budgets then name their reference register, so no helper script is needed to read them.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_constraints $mode
write_sdc -no_timestamp $views/${top}_$mode.sdc
