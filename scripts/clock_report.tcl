# Insertion delay and skew of clk_core
source flow/common.tcl
set corner $::env(CORNER)
set key [string toupper $corner]
set corner_name $::env(CORNER_$key)
set insertion_max $::env(CLOCK_INSERTION_MAX)
set skew_max $::env(CLOCK_SKEW_MAX)
set spef $::env(VIEWS)/$::env(TOP)_$corner_name.spef
puts "clock_report.tcl: clk_core at $corner_name, from [file tail $spef]"

# Load the routed block with its extracted parasitics, one corner only
foreach lib [concat $::env(STD_LIB_$key) $::env(SRAM_LIBS_$key)] {
  read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb
read_spef $spef
set ::clock_tree_built 1
read_constraints func

# Latest arrival of the rising clock at a pin, or nothing where clk_core does not reach it
proc arrival {pin} {
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set found {}
  dict for {key time} $times {
    lassign $key clock path_corner edge
    if {$clock eq "clk_core" && $edge eq "rise"} {
      lappend found $time
    }
  }
  return [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] : ""}]
}

# Gather every sink: the clock pins of registers and of the SRAMs
# Clock gates pass the clock on, so their own pins are no sinks.
sta::worst_slack_cmd max
set candidates [all_registers -clock_pins]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  lappend candidates [get_pins [get_full_name $sram]/A_CLK]
}
set registers {}
set srams {}
set seen {}
foreach pin $candidates {
  set name [get_full_name $pin]
  set master [get_name [[$pin instance] cell]]
  if {[dict exists $seen $name] || [string match sg13g2_*lgcp* $master]} {
    continue
  }
  dict set seen $name 1
  set time [arrival $pin]
  if {$time eq ""} {
    continue
  }
  if {[string match RM_IHPSG13_* $master]} {
    lappend srams [list $name $time]
  } else {
    lappend registers [list $name $time]
  }
}
if {![llength $registers] || [llength $srams] != 12} {
  puts "FAIL found [llength $registers] registers and [llength $srams] SRAMs on clk_core, expected 12 SRAMs"
  exit 1
}

# Report insertion, skew and the SRAMs' lead on the register mean
set sinks [lsort -real -index 1 [concat $registers $srams]]
lassign [lindex $sinks 0] first_pin first
lassign [lindex $sinks end] last_pin last
set mean [expr {[tcl::mathop::+ {*}[lmap sink $registers {lindex $sink 1}]] / [llength $registers]}]
set insertion [expr {$last * 1e9}]
set skew [expr {($last - $first) * 1e9}]
puts [format "  sinks           %d registers, %d SRAM clock pins" [llength $registers] [llength $srams]]
puts [format "  earliest        %.3f ns at %s" [expr {$first * 1e9}] $first_pin]
puts [format "  latest          %.3f ns at %s" $insertion $last_pin]
puts [format "  register mean   %.3f ns" [expr {$mean * 1e9}]]
foreach sram [lsort -index 0 $srams] {
  lassign $sram pin time
  puts [format "  %-40s %.3f ns, %.3f ns before the register mean" $pin [expr {$time * 1e9}] [expr {($mean - $time) * 1e9}]]
}
puts [format "  insertion       %.3f ns (limit %.2f)" $insertion $insertion_max]
puts [format "  skew            %.3f ns (limit %.2f)" $skew $skew_max]

set failed {}
if {$insertion > $insertion_max} {
  lappend failed [format "insertion %.3f ns over %.2f" $insertion $insertion_max]
}
if {$skew > $skew_max} {
  lappend failed [format "skew %.3f ns over %.2f" $skew $skew_max]
}
if {[llength $failed]} {
  puts "FAIL clk_core at $corner_name: [join $failed {, }]"
  exit 1
}
puts [format "PASS clk_core at %s: insertion %.3f ns, skew %.3f ns" $corner_name $insertion $skew]
