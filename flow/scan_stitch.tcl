# Scan stitching by placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band [expr {round(3 * 3.78 * $micron)}]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_slgcp*" $master] || [string match "sg13g2_lgcp*" $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match "sg13g2_buf*" $master] || [string match "sg13g2_inv*" $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Order flops up one half of their stripe and down the other, in serpentine bands
proc stripe_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set bands [dict create]
    foreach flop $part {
      dict lappend bands [expr {[lindex $flop 2] / $::band}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      lappend order {*}[expr {$flip ? [lreverse $row] : $row}]
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Gate a scan port with scan_mode next to the flop it serves
proc scan_gate {name flop data} {
  set gate [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_and2_1] $name]
  lassign [[lindex $flop 0] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect $::scan_mode
  set output [odb::dbNet_create $::block ${name}_out]
  [$gate findITerm X] connect $output
  return $output
}

# Connect one chain from its scan input port to its scan output port
# Both ends pass an AND gate with scan_mode, so in functional mode the scan input reaches no register
# and the scan output stays low, as the RTL ties it.
proc stitch {index flops} {
  set block $::block
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$index"]
    [$block findBTerm "scan_in\[$index\]"] connect $port_net
  }
  set previous [scan_gate scan_in_${index}_gate [lindex $flops 0] $port_net]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }
  set previous [scan_gate scan_out_${index}_gate [lindex $flops end] $previous]

  # Replace the tie that holds the scan output low, behind any port buffer
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  set load $port
  for {set depth 0} {$tied ne "NULL" && $depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
      set load [$inst findITerm A]
      set tied [$load getNet]
      continue
    }
    if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$inst getName], not by a tie"
    }
    break
  }
  $load disconnect
  $load connect $previous

  # Remove the tie once it drives nothing
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set inst [[lindex [$tied getITerms] 0] getInst]
    if {![$inst isDoNotTouch]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $tied
    }
  }
}

# Find scan_mode behind its input buffer
set scan_mode [[$block findBTerm scan_mode] getNet]
foreach iterm [$scan_mode getITerms] {
  set inst [$iterm getInst]
  if {[llength [$scan_mode getITerms]] == 1 && [string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
    set scan_mode [[$inst findITerm X] getNet]
  }
}

# Sort scan flops by the clock that reaches them
set domains [dict create clk_core {} clk_smp {} clk_ring {}]
# Spare flops stay out of every chain, with their scan pins tied
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}
foreach {clock flops} $domains {
  if {![llength $flops]} {
    error "no scan flops on $clock"
  }
}

# Cut the core flops into vertical stripes of equal size, one chain each
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set chains $::env(SCAN_CHAINS_CORE)
set total [llength $core_flops]
set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first and last flop"]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set order [stripe_order [lrange $core_flops $first $last]]
  stitch $chain $order
  set lengths($chain) [llength $order]
  puts $report [format "%-6d %-9s %7d  %s %s" $chain clk_core [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
foreach {chain clock} [list $chains clk_smp [expr {$chains + 1}] clk_ring] {
  set order [stripe_order [dict get $domains $clock]]
  stitch $chain $order
  set lengths($chain) [llength $order]
  puts $report [format "%-6d %-9s %7d  %s %s" $chain $clock [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report
puts "Stitched [array size lengths] scan chains:"
foreach chain [lsort -integer [array names lengths]] {
  puts "  chain $chain: $lengths($chain) flops"
}

# Buffer the scan ports, which had no load or a constant when the other ports were buffered
set buffered 0
for {set chain 0} {$chain < $chains + 2} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set master [[[[lindex $iterms 0] getInst] getMaster] getName]
    if {[llength $iterms] == 1 && [string match "sg13g2_buf*" $master]} {
      continue
    }
    set name [string map {[ _ ] {}} $port]
    if {[string match "scan_in*" $port]} {
      insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name ${name}_input_buffer
    } else {
      insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -load_pins [get_ports $port] -buffer_name ${name}_output_buffer
    }
    incr buffered
  }
}
puts "Buffered $buffered scan ports"
