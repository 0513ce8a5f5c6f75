# Clock network capacitance and power

source flow/common.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typ"}]
set odb $::env(TABLE_ODB)
set report $::env(TABLE_REPORT)
load_stage $odb [list $corner]
set ::clock_tree_built 1
read_constraints func
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Take parasitics from an extraction where there is one, else from the placement
# Clocks are propagated first, since the estimate leaves ideal clock nets without wires.
if {[info exists ::env(TABLE_SPEF)] && $::env(TABLE_SPEF) ne ""} {
  read_spef $::env(TABLE_SPEF)
  set source "extracted ($::env(TABLE_SPEF))"
} else {
  estimate_parasitics -placement
  set source "estimated from placement"
}
sta::worst_slack_cmd max
set sta_corner [sta::find_scene $corner]

# Kind of each load of a clock net
proc load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
    return buffer
  }
  if {[string match *lgcp* $name]} {
    return gate
  }
  if {[string match *df* $name] || [string match *dll* $name]} {
    return register
  }
  return other
}

# Walk each clock's tree from its port, level by level
set rows {}
foreach clock {clk_core clk_smp clk_ring} {
  set net [[$block findBTerm $clock] getNet]
  set frontier [list [list $net 0 port]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net level driver
      set counts [dict create register 0 gate 0 buffer 0 sram 0 other 0]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set kind [load_kind $iterm]
        dict incr counts $kind
        if {$kind in {buffer gate}} {
          set output_net ""
          foreach candidate [[$iterm getInst] getITerms] {
            if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
              set output_net [$candidate getNet]
            }
          }
          if {$output_net ne ""} {
            lappend next [list $output_net [expr {$level + 1}] [[[$iterm getInst] getMaster] getName]]
          }
        }
      }
      set sta_net [get_nets [$net getName]]
      set wire [$sta_net wire_capacitance $sta_corner max]
      set pins [$sta_net pin_capacitance $sta_corner max]
      lappend rows [list $clock [$net getName] $level $driver {*}[dict values $counts] $wire $pins]
    }
    set frontier $next
  }
}

# Switching power of a net at the clock's rate, in mW
set volts [expr {$corner eq "typ" ? 1.2 : ($corner eq "slow" ? 1.08 : 1.32)}]
proc net_mw {cap period} {
  return [expr {$cap * $::volts * $::volts / $period * 1e3}]
}
set periods [dict create clk_core 8.68e-9 clk_smp 52.08e-9 clk_ring 50.0e-9]

set channel [open $report w]
puts $channel "Clock networks of $odb, $corner corner, parasitics $source"
puts $channel ""
puts $channel "Nets: clock, net, level, driver, loads (register gate buffer sram other), wire fF, pin fF"
foreach row $rows {
  lassign $row clock name level driver registers gates buffers srams others wire pins
  puts $channel [format "net %-8s %-40s %2d %-16s %5d %3d %3d %3d %3d %9.2f %9.2f" $clock $name $level $driver \
    $registers $gates $buffers $srams $others [expr {$wire * 1e15}] [expr {$pins * 1e15}]]
}

# Sum by clock and level, and by clock and driver
foreach key {level driver} {
  puts $channel ""
  puts $channel [format "%-8s %-16s %6s %8s %11s %11s %9s" clock $key nets registers "wire fF" "pin fF" "mW at f"]
  set sums [dict create]
  foreach row $rows {
    lassign $row clock name level driver registers gates buffers srams others wire pins
    set group [list $clock [expr {$key eq "level" ? $level : $driver}]]
    if {![dict exists $sums $group]} {
      dict set sums $group [list 0 0 0.0 0.0]
    }
    lassign [dict get $sums $group] count sinks wires caps
    dict set sums $group [list [incr count] [expr {$sinks + $registers}] [expr {$wires + $wire}] [expr {$caps + $pins}]]
  }
  foreach group [lsort -dictionary [dict keys $sums]] {
    lassign $group clock value
    lassign [dict get $sums $group] count sinks wires caps
    puts $channel [format "%-8s %-16s %6d %8d %11.1f %11.1f %9.3f" $clock $value $count $sinks \
      [expr {$wires * 1e15}] [expr {$caps * 1e15}] [net_mw [expr {$wires + $caps}] [dict get $periods $clock]]]
  }
}

# Totals for each clock, and capacitance for each register sink
puts $channel ""
foreach clock {clk_core clk_smp clk_ring} {
  set wires 0.0
  set caps 0.0
  set sinks 0
  set nets 0
  foreach row $rows {
    lassign $row row_clock name level driver registers gates buffers srams others wire pins
    if {$row_clock eq $clock} {
      set wires [expr {$wires + $wire}]
      set caps [expr {$caps + $pins}]
      incr sinks $registers
      incr nets
    }
  }
  puts $channel [format "total %s: %d nets, %d register sinks, wire %.1f pF, pin %.1f pF, %.2f fF a sink, %.2f mW switched" \
    $clock $nets $sinks [expr {$wires * 1e12}] [expr {$caps * 1e12}] [expr {($wires + $caps) / max(1, $sinks) * 1e15}] \
    [net_mw [expr {$wires + $caps}] [dict get $periods $clock]]]
}

# Clock cells by type
puts $channel ""
set cells [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output ne "" && [$output getSigType] eq "CLOCK"} {
    dict incr cells $name
  }
}
foreach name [lsort [dict keys $cells]] {
  puts $channel [format "clock cells %-20s %6d" $name [dict get $cells $name]]
}
close $channel

# Power by group with the default activity
report_power -corner $corner > $report.power
puts "Wrote $report and $report.power"
