# Late arrival of clk_core at the slow corner at every load of its tree, one line a pin
# The tree is walked from the clk_core pin through buffers, delay cells and clock gates. Each line gives the
# pin, its driver and the driver's cell, the net, the late (derated) arrival of the rising clock in ns and the
# pin's slew in ns. The wires are estimated from the placement, or read from a SPEF where ARRIVAL_SPEF names one.
# The clock report measures the same late arrival on the flow's extraction. The flow's tree stage logs the mean
# of the early and late arrivals, which at the derates of 0.95 and 1.05 is about 5% below the late one.
# Usage: STAGE_ODB=path/6_cts.odb [ARRIVAL_SPEF=path/acr_slow_1p08V_125C.spef] ARRIVAL_CSV=out.csv \
#          openroad -no_init -no_splash -exit scripts/clock_arrivals.tcl   (with the flow's settings exported)
source flow/common.tcl
foreach name {STAGE_ODB ARRIVAL_CSV} {
  if {![info exists ::env($name)]} {
    error "clock_arrivals.tcl: $name is not set"
  }
}
if {![file exists $::env(STAGE_ODB)]} {
  error "clock_arrivals.tcl: no database at $::env(STAGE_ODB)"
}
set spef [expr {[info exists ::env(ARRIVAL_SPEF)] ? $::env(ARRIVAL_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  error "clock_arrivals.tcl: no SPEF at $spef"
}
foreach lib [concat $::env(STD_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_layers
set ::clock_tree_built 1
read_constraints func
if {$spef eq ""} {
  estimate_parasitics -placement
  set source "estimated from placement"
} else {
  read_spef $spef
  set source [file tail $spef]
}
sta::worst_slack_cmd max

# Latest arrival of the rising clk_core at a pin in ns, or nothing
proc late_arrival {pin} {
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$clock eq "clk_core" && $edge eq "rise"} {
      lappend found $time
    }
  }
  return [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] * 1e9 : ""}]
}

set block [ord::get_db_block]
set frontier [list [[$block findBTerm clk_core] getNet]]
set lines {}
set arrived 0
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  set driver "clk_core"
  set cell "port"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set cell [[[$iterm getInst] getMaster] getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "clock_arrivals.tcl: no timing pin for $name"
    }
    set time [late_arrival $pin]
    if {$time ne ""} {
      incr arrived
    }
    lappend lines [join [list $name $driver $cell [$net getName] $time [get_property $pin slew_max]] ,]
    if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
      lappend frontier [[$inst findITerm X] getNet]
    } elseif {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend frontier [[$inst findITerm GCLK] getNet]
    }
  }
}
if {!$arrived} {
  error "clock_arrivals.tcl: clk_core reaches none of [llength $lines] tree pins"
}
set out [open $::env(ARRIVAL_CSV) w]
puts $out [join $lines \n]
close $out
puts "clock_arrivals.tcl: [llength $lines] pins of the clk_core tree, $arrived with an arrival, wires $source"
