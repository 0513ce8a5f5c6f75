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

proc load_stage {odb} {
  read_libraries
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}
