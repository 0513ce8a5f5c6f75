# ECO 2, second round: timing on the first round's own extraction, closed with spares and routing alone
source flow/common.tcl
source flow/reroute.tcl
source eco/spares.tcl
source flow/via_bridges.tcl
load_stage $::env(ECO_START) {slow fast}
read_spef -corner slow $::env(ECO_START_SPEF_SLOW)
read_spef -corner fast $::env(ECO_START_SPEF_FAST)
set ::clock_tree_built 1
read_constraints func
free_scan_controls
set block [ord::get_db_block]

# Print and write the worst slack of each corner, with its worst paths
proc report_corners {label} {
  set report $::env(REPORTS)/timing_$label.rpt
  set channel [open $report w]
  set failing 0
  foreach corner {slow fast} {
    foreach check {max min} {
      set slack [sta::worst_slack -$check -corner $corner]
      set kind [expr {$check eq "max" ? "setup" : "hold"}]
      puts [format "Timing %s: %s slack at the %s corner %.3f ns" $label $kind $corner $slack]
      puts $channel [format "%s slack at the %s corner %.3f ns" $kind $corner $slack]
      if {$slack < 0} {
        incr failing
      }
    }
  }
  close $channel
  foreach corner {slow fast} {
    foreach check {max min} {
      report_checks -path_delay $check -corner $corner -group_path_count 5 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3 >> $report
    }
  }
  return $failing
}

# Spares that the ECOs took, ties apart
proc used_spares {} {
  set used {}
  foreach inst [spare_cells] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_antennanp} && ![spare_free $inst]} {
      lappend used $inst
    }
  }
  return $used
}

# Failing setup endpoints at either corner, worst first, with the nets of their worst paths
proc failing_setup_paths {limit} {
  set paths {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay max -corner $corner -slack_max 0 -group_path_count $limit \
        -endpoint_path_count 1] {
      # The path's pins run from the endpoint back to the clock source: keep those before the launch clock
      set nets {}
      foreach pin [[$path path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          break
        }
        if {[$iterm getNet] ni $nets} {
          lappend nets [$iterm getNet]
        }
      }
      lappend paths [list [$path slack] [get_full_name [$path pin]] $corner $nets]
    }
  }
  return [lsort -real -index 0 $paths]
}

# Buffers of the base whose output stands within 10% of the 300 fF limit of sg13g2_buf_1 or over it
# In run 025 ECO 2 hung a spare inverter and a diode some way off on the net of place10482, an sg13g2_buf_1 of
# the base, and sign-off read 337.4 fF on its output. A design limit of 270 fF lists such outputs, as in the
# base's second routed round; the list also holds larger cells, whose own limits are higher (600 fF for buf_2),
# and only the buf_1 among them are taken.
proc loaded_buffers {} {
  set report $::env(REPORTS)/capacitance_first.txt
  set_max_capacitance 0.270 [current_design]
  report_check_types -max_capacitance -violators > $report
  set_max_capacitance 1000 [current_design]
  set found {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)/X\s+[-0-9.e]+\s+([-0-9.e]+)\s+[-0-9.e]+ \(VIOLATED\)} $line -> name cap]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && ![string match spare_* $name]
        && [[$inst getMaster] getName] eq "sg13g2_buf_1"} {
      lappend found [list $inst $cap]
    }
  }
  close $channel
  return $found
}

# Hand the net of a small buffer of the base to the free spare buffer nearest to it, within 150 um
# The spare takes the buffer's input and output nets, and the buffer stays in its place with its input on a
# spare tie. Returns the fix, or nothing where no spare is near enough.
proc hand_to_spare {inst net label} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  set spare [cheapest_buffer [centre $inst] 2 [middle $loads]]
  set gap [distance [centre $inst] [centre $spare]]
  if {$gap > 150 * [$block getDbUnitsPerMicron]} {
    puts [format "%s: no free spare buffer within 150 um of %s, the nearest %s um away" $label [$inst getName] \
      [microns $gap]]
    return {}
  }
  puts [format "%s: %s takes over %s (%s), %s um away, on %s" $label [$spare getName] [$inst getName] \
    [[$inst getMaster] getName] [microns $gap] [$net getName]]
  set input [[$inst findITerm A] getNet]
  reconnect [$inst findITerm X] NULL
  reconnect [$spare findITerm X] $net
  reconnect [$spare findITerm A] $input
  tie_off [$inst findITerm A]
  return [list [list [$spare getName] "takes over [$inst getName] on [$net getName]"]]
}

set loaded [loaded_buffers]
set failing [report_corners first]
set fixes {}
set diodes {}
if {!$failing && ![llength $loaded]} {
  puts "Timing met at both corners and no small buffer near its capacitance limit: no spare changes"
} else {
  start_metal_round
  # Buffer each net of a failing path that a spare gate drives to more than one load or over 150 um
  # The first round buffered the nets of more than three loads or 200 um, which estimates judged enough.
  set used [used_spares]
  set buffered {}
  foreach path [failing_setup_paths 50] {
    lassign $path slack endpoint corner nets
    foreach net $nets {
      set driver [lindex [drivers $net] 0]
      if {$net in $buffered || $driver eq "" || [$driver getInst] ni $used
          || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set unbuffered 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          incr unbuffered
        }
      }
      if {!$unbuffered || ([load_count $net] < 2 && [span $net] < 150 * [$block getDbUnitsPerMicron])} {
        continue
      }
      puts [format "Setup %.3f ns at %s (%s corner): buffering %s" [expr {$slack * 1e9}] $endpoint $corner \
        [$net getName]]
      lappend fixes {*}[buffer_net $net]
      lappend buffered $net
    }
  }

  # Hand each long net of a failing path that a small buffer of the base drives to a free spare buffer
  # The margin was a constant in the base, so the compare paths behind it were never timed there, and in the
  # first routed trial a sg13g2_buf_1 of u_search took 1.16 ns to drive 211 fF on one of them. The spare takes
  # the buffer's input and output nets, and the buffer stays in its place with its input on a spare tie.
  foreach path [failing_setup_paths 50] {
    lassign $path slack endpoint corner nets
    foreach net $nets {
      set driver [lindex [drivers $net] 0]
      if {$net in $buffered || $driver eq "" || [$net getSigType] eq "CLOCK"
          || [[[$driver getInst] getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}
          || [string match spare_* [[$driver getInst] getName]]
          || [span $net] < 100 * [$block getDbUnitsPerMicron]} {
        continue
      }
      lappend fixes {*}[hand_to_spare [$driver getInst] $net \
        [format "Setup %.3f ns at %s (%s corner)" [expr {$slack * 1e9}] $endpoint $corner]]
      lappend buffered $net
    }
  }

  # Hand each small buffer of the base near its capacitance limit to a free spare buffer
  foreach entry $loaded {
    lassign $entry inst cap
    set net [[$inst findITerm X] getNet]
    if {$net in $buffered} {
      continue
    }
    lappend fixes {*}[hand_to_spare $inst $net [format "Capacitance %.1f fF" [expr {$cap * 1000}]]]
    lappend buffered $net
  }
  if {![llength $fixes]} {
    puts "No failing path or loaded buffer has a net that a spare buffer would help, see $::env(REPORTS)/timing_first.rpt"
  }
}
if {[llength $fixes]} {
  finish_metal_round
}
repair_via_bridges $::env(ECO_RESULT)_vias metal
write_result $::env(ECO_RESULT)
if {[llength $fixes]} {
  write_spare_report $::env(REPORTS)/spares_repair.txt [concat $fixes \
    [lmap diode $::diodes {list [lindex $diode 0] "antenna diode on [lindex $diode 1]"}]]
}
