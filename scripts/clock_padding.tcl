# Padding in the tree of clk_core

source flow/common.tcl

# Inputs
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typ"}]
set key [string toupper $corner]
if {$corner ni {slow typ fast}} {
  error "CORNER must be slow, typ or fast, not $corner"
}
set corner_name $::env(CORNER_$key)
set odb $::env(PADDING_ODB)
set spef $::env(PADDING_SIGNOFF)/parasitics/$corner_name.spef
set report $::env(PADDING_REPORT)
foreach file [concat $odb $spef $::env(STD_LIB_$key) $::env(SRAM_LIBS_$key)] {
  if {![file isfile $file]} {
    error "clock_padding.tcl: $file is missing"
  }
}
puts "clock_padding.tcl: clk_core of $odb at $corner_name"

# Load the routed block with sign-off's extraction
load_stage $odb [list $corner]
read_spef $spef
set sta_corner [sta::find_scene $corner]
set block [ord::get_db_block]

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
  if {[regexp {^sg13g2_s?df} $name]} {
    return register
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Walk the tree from the port, noting each net's driver, loads and children
# A net below a clock gate is marked gated, so that trunk and leaves can be split by it.
set order {}
set root [[$block findBTerm clk_core] getNet]
set frontier [list [list $root 0 "" port 0]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net level driver master gated
    set name [$net getName]
    set counts [dict create register 0 gate 0 buffer 0 sram 0 other 0]
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set kind [load_kind $iterm]
      dict incr counts $kind
      if {$kind in {buffer gate}} {
        set inst [$iterm getInst]
        set output [output_net $inst]
        if {$output ne ""} {
          lappend children [$output getName]
          lappend next [list $output [expr {$level + 1}] [$inst getName] [[$inst getMaster] getName] \
            [expr {$gated || $kind eq "gate"}]]
        }
      }
    }
    set sta_net [get_nets $name]
    dict set nets $name [dict create level $level driver $driver master $master gated $gated counts $counts \
      children $children wire [$sta_net wire_capacitance $sta_corner max] \
      pins [$sta_net pin_capacitance $sta_corner max]]
    lappend order $name
  }
  set frontier $next
}
puts "Walked [llength $order] nets of clk_core"

# Sum the sinks below each net, from the leaves up
foreach name [lreverse $order] {
  set counts [dict get $nets $name counts]
  set below [list [dict get $counts register] [dict get $counts gate] [dict get $counts sram]]
  foreach child [dict get $nets $name children] {
    set below [lmap here $below there [dict get $nets $child below] {expr {$here + $there}}]
  }
  dict set nets $name below $below
}

# Class of a net, first match wins
# A delay buffer is one that the tree builder inserted to add latency (delaybuf_*), or one of the flow's own
# branches hung on a tree node chosen for its arrival (*_clock_buffer_*, *_clock_delay). A tree builder
# stage with one clock cell as its only load fans nothing out, so it is counted as a delay stage too.
proc net_class {name} {
  set net [dict get $::nets $name]
  set driver [dict get $net driver]
  set counts [dict get $net counts]
  lassign [dict get $net below] registers gates srams
  set single [expr {[dict get $counts buffer] + [dict get $counts gate] == 1 && [dict get $counts sram] == 0}]
  set delay [expr {[string match delaybuf_* $driver] || [string match *_clock_buffer_* $driver]
    || [string match *_clock_delay $driver]}]
  if {[string match *lgcp* [dict get $net master]]} {
    return "gate output"
  }
  if {[dict get $counts register]} {
    return [expr {[dict get $net gated] ? "leaf, gated" : "leaf, free"}]
  }
  if {$registers + $gates + $srams == 0} {
    return "dead branch"
  }
  if {$registers + $gates == 0} {
    return "padding, SRAM branch"
  }
  if {$driver ne "" && ($delay || $single)} {
    return [expr {$gates ? "padding, gated-branch balance" : "padding, free branch"}]
  }
  return [expr {[dict get $net gated] ? "trunk, inside gated subtrees" : "trunk, above the gates"}]
}

proc origin {driver} {
  if {$driver eq ""} {
    return port
  }
  if {[string match delaybuf_* $driver]} {
    return "tree builder delay buffer"
  }
  if {[string match *_clock_buffer_* $driver] || [string match *_clock_delay $driver]} {
    return "flow branch buffer"
  }
  return "tree builder stage"
}

# Power of a capacitance switched every cycle at 115.2 MHz, in mW
set volts [dict get {slow 1.08 typ 1.2 fast 1.32} $corner]
set period 8.68e-9
proc mw {cap} {
  return [expr {$cap * $::volts * $::volts / $::period * 1e3}]
}

# Sum by class, by origin within the padding, and by level
set classes {"padding, gated-branch balance" "padding, SRAM branch" "padding, free branch" "dead branch"
  "trunk, above the gates" "trunk, inside gated subtrees" "gate output" "leaf, free" "leaf, gated"}
set sums [dict create]
set origins [dict create]
set levels [dict create]
set dead {}
foreach name $order {
  set net [dict get $nets $name]
  set class [net_class $name]
  set registers [dict get $net counts register]
  set wire [dict get $net wire]
  set pins [dict get $net pins]
  set cell [regsub {^sg13g2_} [dict get $net master] {}]
  dict lappend sums $class [list $registers $cell $wire $pins]
  if {[string match padding* $class]} {
    dict lappend origins [list $class [origin [dict get $net driver]]] [list $registers $cell $wire $pins]
  }
  dict lappend levels [list [expr {[dict get $net level] <= 13 ? "0 to 13" : "14 and up"}] $class] \
    [list $registers $cell $wire $pins]
  if {$class eq "dead branch"} {
    lappend dead $name
  }
}

# Format one row from a list of {registers cell wire pins}
proc row {label members} {
  set registers 0
  set wire 0.0
  set pins 0.0
  set cells [dict create]
  foreach member $members {
    lassign $member count cell net_wire net_pins
    incr registers $count
    set wire [expr {$wire + $net_wire}]
    set pins [expr {$pins + $net_pins}]
    dict incr cells $cell
  }
  set drivers [join [lmap cell [lsort [dict keys $cells]] {string cat $cell " " [dict get $cells $cell]}] ", "]
  return [format "%-46s %5d %6d %9.1f %9.1f %8.2f %7.3f  %s" $label [llength $members] $registers \
    [expr {$wire * 1e15}] [expr {$pins * 1e15}] [expr {($wire + $pins) * 1e12}] [mw [expr {$wire + $pins}]] $drivers]
}
set heading [format "%-46s %5s %6s %9s %9s %8s %7s  %s" class nets regs "wire fF" "pin fF" "pF" mW \
  "driving cells"]

# Every class must have nets, except dead branches, which a clean tree has none of
foreach class $classes {
  if {$class ne "dead branch" && ![dict exists $sums $class]} {
    error "clock_padding.tcl: no net of class \"$class\""
  }
}
set annotated 0
foreach name $order {
  if {[dict get $nets $name wire] > 0} {
    incr annotated
  }
}
if {$annotated < 0.9 * [llength $order]} {
  error "clock_padding.tcl: only $annotated of [llength $order] clock nets have wire capacitance in $spef"
}

# Write the tables
set channel [open $report w]
puts $channel "Clock padding of clk_core in $odb"
puts $channel "Parasitics: sign-off's $corner_name.spef ($annotated of [llength $order] nets with wire); power at\
  $volts V and 115.2 MHz, every net switching each cycle"
puts $channel ""
puts $channel "Class of a net, first match wins:"
puts $channel "  gate output      driven by a clock gate (sg13g2_slgcp_1)"
puts $channel "  leaf             drives a register clock pin (gated when a clock gate lies above it)"
puts $channel "  dead branch      no register, gate or SRAM below it"
puts $channel "  SRAM branch      only SRAM clock pins below it"
puts $channel "  padding          driven by a delay buffer: a tree builder delay buffer (delaybuf_*), a buffer of a"
puts $channel "                   branch that the flow hung on a node for its arrival (*_clock_buffer_*, *_clock_delay),"
puts $channel "                   or a tree builder stage whose only load is one clock cell; gated-branch balance"
puts $channel "                   when a clock gate lies below it, free branch when only registers do"
puts $channel "  trunk            any other net, which fans out to several clock cells"
puts $channel ""
puts $channel $heading
set all {}
foreach class $classes {
  set members [expr {[dict exists $sums $class] ? [dict get $sums $class] : {}}]
  puts $channel [row $class $members]
  lappend all {*}$members
}
puts $channel [row total $all]

puts $channel ""
puts $channel "Padding by origin of the driving cell"
puts $channel $heading
foreach key [lsort [dict keys $origins]] {
  puts $channel [row [join $key ": "] [dict get $origins $key]]
}

puts $channel ""
puts $channel "Tree levels 0 to 13 and 14 and up, by class"
puts $channel $heading
foreach key [lsort [dict keys $levels]] {
  puts $channel [row [join $key ": "] [dict get $levels $key]]
}

puts $channel ""
puts $channel "Dead branches: [llength $dead] nets"
foreach name $dead {
  puts $channel [format "  %-32s level %2d, driven by %s" $name [dict get $nets $name level] [dict get $nets $name driver]]
}
close $channel
puts "Wrote $report"
