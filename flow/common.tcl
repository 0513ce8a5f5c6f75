# Common OpenROAD setup

set_thread_count $::env(THREADS)

# Fail on constraint names that match nothing, which OpenSTA only warns about
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    error "STA-$id $message"
  }
  ::sta::sta_warn_reported $id $message
}

proc read_libraries {} {
  foreach lib [concat $::env(STD_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
    read_liberty $lib
  }
}

proc read_constraints {mode} {
  foreach file $::env(SDC_[string toupper $mode]) {
    read_sdc $file
  }
}

# Fail on unconstrained endpoints and unclocked registers
proc check_constrained {mode} {
  set report $::env(REPORTS)/constraints_$mode.txt
  set scratch $report.part
  set open {}
  foreach kind {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks} {
    check_setup -verbose -$kind > $scratch
    set channel [open $scratch]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
      if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
      }
      if {$kind eq "no_input_delay" && [port_covered -from $name]} {
        continue
      }
      if {$kind eq "no_output_delay" && [port_covered -to $name]} {
        continue
      }
      if {$kind eq "unconstrained_endpoints" && [unstitched_scan_pin $name]} {
        continue
      }

      # Spare flops have their clock pin tied low until a change wires them
      if {$kind in {no_clock unconstrained_endpoints} && [string match spare_* $name]} {
        continue
      }
      lappend open "$kind $name"
    }
  }
  file delete $scratch
  set channel [open $report w]
  puts $channel [join $open "\n"]
  close $channel
  if {[llength $open]} {
    puts [join [lrange $open 0 19] "\n"]
    error "the $mode constraints leave [llength $open] items open (see $report)"
  }
  puts "Constraints of $mode cover every endpoint and input"
}

# A port without a budget is covered when a set_max_delay times its paths, or when this mode's
# constants stop every path at an inner pin, so that another mode must time it
proc port_covered {direction port} {
  set found {}
  foreach option {{} -unconstrained} {
    set scratch $::env(REPORTS)/port_covered.part
    report_checks $direction [get_ports $port] {*}$option -format full > $scratch
    set channel [open $scratch]
    set text [read $channel]
    close $channel
    file delete $scratch
    lappend found [expr {[string match "*Startpoint:*" $text] && ![string match "*(internal pin)*" $text]}]
  }
  lassign $found constrained any
  return [expr {$constrained || !$any}]
}

# A scan data pin has no driver until the chains are stitched
proc unstitched_scan_pin {name} {
  if {![regexp {^(.*)/(SCD)$} $name -> inst_name pin]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  return [expr {$inst ne "NULL" && [[$inst findITerm $pin] getNet] eq "NULL"}]
}

# Fail on a supply pin of any cell or macro that has no net
proc check_supply_pins {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  puts "Every supply pin has a net"
}

# Route signals on Metal2 to Metal5 and clocks on the upper layers, and estimate them there
proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock [lindex $::env(CLOCK_LAYERS) 0]-[lindex $::env(CLOCK_LAYERS) end]
  set_wire_rc -clock -layers $::env(CLOCK_LAYERS)
  set_wire_rc -signal -layers "$::env(MIN_ROUTING_LAYER) Metal3 Metal4 $::env(MAX_ROUTING_LAYER)"
}

# Free the scan controls from case analysis for repair
# Both modes hold them constant, so the resizer would leave their nets of some 7,000 pins unbuffered
# and give the shift paths no hold repair.
proc free_scan_controls {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

# Read the views of several corners, named as in the settings (slow typ fast)
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set key [string toupper $corner]
    foreach lib [concat $::env(STD_LIB_$key) $::env(SRAM_LIBS_$key)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {odb {corners {}}} {
  if {[llength $corners]} {
    read_corners $corners
  } else {
    read_libraries
  }
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Take the layers' RC from sign-off's extraction at the slow corner, since the platform's values read
  # long Metal5 nets at half their extracted capacitance
  source flow/layer_rc.tcl
}

# Spread of a clock's arrival over its registers at each corner, clock gates and macros apart
proc report_latency {clock} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  dict for {corner values} $times {
    puts [format "Latency of %s at %s: %d registers, %.3f to %.3f ns, mean %.3f ns" $clock $corner \
      [llength $values] [expr {[tcl::mathfunc::min {*}$values] * 1e9}] \
      [expr {[tcl::mathfunc::max {*}$values] * 1e9}] [expr {[dict get $means $corner] * 1e9}]]
  }
}

# Extract with the kit's nominal rules, then scale the capacitance for a corner as sign-off does
proc extract_corner {corner spef} {
  set key [string toupper $corner]
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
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
}
