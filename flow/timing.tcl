# Timing report of one mode
source flow/common.tcl
set mode $::env(MODE)
set stage $::env(STAGE)

# Before the tree the slow corner with ideal clocks, after it both corners with the tree propagated
if {[string match 5_* $stage]} {
  set corners {}
  load_stage $::env(RESULTS)/$stage.odb
} else {
  set corners {slow fast}
  load_stage $::env(RESULTS)/$stage.odb $corners
  set_layers
  set ::clock_tree_built 1
}
read_constraints $mode
check_constrained $mode

# Estimate wires from placement or global routes, or extract the routed ones at nominal RC
switch -glob $stage {
  5_* - 6_cts {
    estimate_parasitics -placement
  }
  7_* {
    estimate_parasitics -global_routing
  }
  default {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
}

set report $::env(REPORTS)/${stage}_timing_$mode.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
foreach corner [expr {[llength $corners] ? $corners : {{}}}] {
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  report_checks -path_delay max {*}$scope -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $report
  report_checks -path_delay min {*}$scope -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "Timing of $stage in $mode mode:"
report_worst_slack -max
report_tns
report_worst_slack -min
