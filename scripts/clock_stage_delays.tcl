# Clock gate and buffer stages into leaf buffers

set drivers {sg13g2_slgcp_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_cells {sg13g2_buf_4 sg13g2_buf_8}
set leaf_counts {1 4 8}
set sink_counts {6 8}
set wire_loads {20 50}
set register sg13g2_sdfrbp_1
set corners {slow typ fast}

# Leaf wire for each register pin, and the clock's slew at the driver's input
# 3.5 fF a pin is the mean leaf wire of the routed tree of release 1.2 on sign-off's typical extraction.
set leaf_wire_ff [expr {[info exists ::env(STAGE_LEAF_WIRE_FF)] ? $::env(STAGE_LEAF_WIRE_FF) : 3.5}]
set input_slew_ns [expr {[info exists ::env(STAGE_INPUT_SLEW_NS)] ? $::env(STAGE_INPUT_SLEW_NS) : 0.10}]
set work $::env(STAGE_WORK)
set netlist $work/clock_stages.v

# Cases in a fixed order: driver, leaf cell, sinks a leaf, driver net wire, leaves
proc cases {} {
  set found {}
  foreach driver $::drivers {
    foreach leaf $::leaf_cells {
      foreach sinks $::sink_counts {
        foreach wire $::wire_loads {
          foreach leaves $::leaf_counts {
            lappend found [list $driver $leaf $sinks $wire $leaves]
          }
        }
      }
    }
  }
  return $found
}

# Time every case at one corner and write one line a case
# The clock enters each driver at 0 ns with the input slew set above, wires are lumped loads, and only
# the rising edge is timed, since every register of the design takes the rising edge.
proc measure {corner} {
  set key [string toupper $corner]
  set liberty $::env(STD_LIB_$key)
  if {![file isfile $liberty]} {
    error "clock_stage_delays.tcl: $liberty is missing"
  }
  read_liberty $liberty
  read_verilog $::netlist
  link_design clock_stages
  foreach cell [concat $::drivers $::leaf_cells $::register] {
    if {[get_lib_cells -quiet */$cell] eq ""} {
      error "clock_stage_delays.tcl: $liberty has no $cell"
    }
  }
  create_clock -name clk -period 8.68 [get_ports in_*]
  set_propagated_clock [all_clocks]
  set_input_transition $::input_slew_ns [get_ports in_*]
  set_case_analysis 1 [get_ports enable]
  set_case_analysis 0 [get_ports test_enable]
  set index 0
  foreach case [cases] {
    lassign $case driver leaf sinks wire leaves
    set_load [expr {$wire * 1e-3}] [get_nets driven_$index]
    for {set branch 0} {$branch < $leaves} {incr branch} {
      set_load [expr {$sinks * $::leaf_wire_ff * 1e-3}] [get_nets leaf_${index}_$branch]
    }
    incr index
  }
  sta::worst_slack_cmd max

  set channel [open $::work/stages_$corner.tsv w]
  set index 0
  foreach case [cases] {
    set driver_out [arrival driver_$index/[expr {[string match *lgcp* [lindex $case 0]] ? "GCLK" : "X"}]]
    set leaf_out [arrival leaf_${index}_0/X]
    set leaf_slew [get_property [get_pins leaf_${index}_0/A] slew_max_rise]
    set register_slew [get_property [get_pins register_${index}_0_0/CLK] slew_max_rise]
    if {$driver_out eq "" || $leaf_out eq ""} {
      error "clock_stage_delays.tcl: case $index ($case) has no clock arrival at $corner"
    }
    puts $channel [join [list $corner {*}$case [expr {$driver_out * 1e12}] [expr {$leaf_out * 1e12}] \
      [expr {$leaf_slew * 1e3}] [expr {$register_slew * 1e3}]] "\t"]
    incr index
  }
  close $channel
}

# Latest rising clock arrival at a pin, in seconds
proc arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Child run: one corner, since each reads its own Liberty
if {[info exists ::env(STAGE_CORNER)]} {
  measure $::env(STAGE_CORNER)
  exit 0
}

# Check the views before any work
foreach corner $corners {
  set liberty $::env(STD_LIB_[string toupper $corner])
  if {![file isfile $liberty]} {
    error "clock_stage_delays.tcl: $liberty is missing"
  }
}
file mkdir $work
set report $::env(STAGE_REPORT)

# Write the netlist: each case is a port, its driver, the leaves and their registers
# Every clock gate takes the same enable and test enable ports, held at 1 and 0 by case analysis.
set channel [open $netlist w]
set ports {enable test_enable}
set body {}
set index 0
foreach case [cases] {
  lassign $case driver leaf sinks wire leaves
  lappend ports in_$index
  lappend body "  wire driven_$index;"
  if {[string match *lgcp* $driver]} {
    lappend body "  $driver driver_$index (.CLK(in_$index), .GATE(enable), .SCE(test_enable), .GCLK(driven_$index));"
  } else {
    lappend body "  $driver driver_$index (.A(in_$index), .X(driven_$index));"
  }
  for {set branch 0} {$branch < $leaves} {incr branch} {
    lappend body "  wire leaf_${index}_$branch;"
    lappend body "  $leaf leaf_${index}_$branch (.A(driven_$index), .X(leaf_${index}_$branch));"
    for {set sink 0} {$sink < $sinks} {incr sink} {
      lappend body "  $register register_${index}_${branch}_$sink (.CLK(leaf_${index}_$branch));"
    }
  }
  incr index
}
puts $channel "module clock_stages ([join $ports {, }]);"
puts $channel "  input [join $ports {, }];"
puts $channel [join $body "\n"]
puts $channel "endmodule"
close $channel
puts "clock_stage_delays.tcl: $index cases in $netlist"

# Time each corner in a run of its own
foreach corner $corners {
  puts "Timing the cases at $corner"
  file delete $work/stages_$corner.tsv
  set ::env(STAGE_CORNER) $corner
  if {[catch {exec [info nameofexecutable] -no_splash -exit [info script] > $work/stages_$corner.log 2>@1}]
      || ![file isfile $work/stages_$corner.tsv]} {
    error "clock_stage_delays.tcl: the run at $corner failed (see $work/stages_$corner.log)"
  }
}
unset ::env(STAGE_CORNER)

# Gather the results by corner and case
set results [dict create]
foreach corner $corners {
  set channel [open $work/stages_$corner.tsv]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {[llength $lines] != $index} {
    error "clock_stage_delays.tcl: $corner gave [llength $lines] cases of $index"
  }
  foreach line $lines {
    lassign [split $line "\t"] corner driver leaf sinks wire leaves driver_out leaf_out leaf_slew register_slew
    dict set results [list $corner $leaf $sinks $wire $leaves] $driver \
      [list $leaf_out $leaf_slew $register_slew $driver_out]
  }
}

# Write the delay tables, with the gate's delay less each buffer's, then the slew tables
set short [lmap driver $drivers {regsub {^sg13g2_} $driver {}}]
set buffers [lrange $short 1 end]
set channel [open $report w]
puts $channel "Clock stages from the kit's Liberty views ($register clock pins)"
puts $channel [format "Clock slew at the driver input %.0f ps; leaf wire %.1f fF a register pin; driver wire as given;\
  rising edge, no derate" [expr {$input_slew_ns * 1e3}] $leaf_wire_ff]
foreach {title field} {
  "Delay from the driver's input to the leaf buffer's output, ps, and the gate's delay less each buffer's" 0
  "Delay of the driver stage alone, from its input to its output, ps" 3
  "Slew at the leaf buffer inputs, ps" 1
  "Slew at the register clock pins, ps" 2
} {
  puts $channel ""
  puts $channel $title
  set heading [format "%-5s %-6s %5s %5s %6s" corner leaf sinks wire leaves]
  foreach name $short {
    append heading [format " %8s" $name]
  }
  if {$field == 0} {
    append heading "   gate less:"
    foreach name $buffers {
      append heading [format " %6s" $name]
    }
  }
  puts $channel $heading
  foreach corner $corners {
    foreach leaf $leaf_cells {
      foreach sinks $sink_counts {
        foreach wire $wire_loads {
          foreach leaves $leaf_counts {
            set row [dict get $results [list $corner $leaf $sinks $wire $leaves]]
            set line [format "%-5s %-6s %5d %3dfF %6d" $corner [regsub {^sg13g2_} $leaf {}] $sinks $wire $leaves]
            foreach driver $drivers {
              append line [format " %8.1f" [lindex [dict get $row $driver] $field]]
            }
            if {$field == 0} {
              set gate [lindex [dict get $row sg13g2_slgcp_1] 0]
              append line "             "
              foreach driver [lrange $drivers 1 end] {
                append line [format " %6.1f" [expr {$gate - [lindex [dict get $row $driver] 0]}]]
              }
            }
            puts $channel $line
          }
        }
      }
    }
  }
}
close $channel
puts "Wrote $report"
