# Timing report of one mode at the slow corner
source flow/common.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
load_stage $::env(RESULTS)/$stage.odb
read_constraints $mode
check_constrained $mode
estimate_parasitics -placement

set report $::env(REPORTS)/${stage}_timing_$mode.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format full -fields {fanout cap slew} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "Timing of $stage in $mode mode at the slow corner:"
report_worst_slack -max
report_tns
report_worst_slack -min
