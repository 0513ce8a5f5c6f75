# Scan chain trace and flush netlist

read_db $::env(FLUSH_ODB)
set block [ord::get_db_block]

# Hold repair puts delay cells into scan paths, which pass the data like buffers
proc is_buffer {master} {
  return [expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]}]
}

# Collect scan_mode and its buffered copies, which repair can also drive through delay cells
set scan_mode_nets [list [[$block findBTerm scan_mode] getNet]]
for {set index 0} {$index < [llength $scan_mode_nets]} {incr index} {
  foreach iterm [[lindex $scan_mode_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer [[$inst getMaster] getName]]} {
      lappend scan_mode_nets [[$inst findITerm X] getNet]
    }
  }
}

# Find the scan inputs and scan_out ports that a net reaches through buffers and scan_mode gates
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {[is_buffer [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match "sg13g2_and2_*" [[$inst getMaster] getName]]} {
        set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
        if {[$other getNet] in $::scan_mode_nets} {
          lappend pending [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return $loads
}

# Trace each chain from scan_in to scan_out
set trace [open $::env(FLUSH_TRACE) w]
for {set chain 0} {$chain < $::env(FLUSH_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "the database has no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  set order {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads {
        lappend names [expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}]
      }
      error "chain $chain: the scan path after [llength $order] flops reaches [llength $loads] scan loads ($names)"
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        error "chain $chain ends at $target"
      }
      break
    }
    lappend order $target
    puts $trace "$chain [llength $order] [$target getName]"
    set net [[$target findITerm Q] getNet]
  }
  set chains($chain) $order
  puts "Traced chain $chain: [llength $order] flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
close $trace

# Cut the scan input of the listed flops in this copy of the netlist
foreach {chain position} $::env(FLUSH_CUTS) {
  set flop [lindex $chains($chain) [expr {$position - 1}]]
  if {$flop eq ""} {
    error "chain $chain has no flop $position to cut"
  }
  [$flop findITerm SCD] disconnect
  puts "Cut the scan input of flop $position of chain $chain ([$flop getName])"
}

write_verilog $::env(FLUSH_NETLIST)
puts "Wrote $::env(FLUSH_NETLIST)"
