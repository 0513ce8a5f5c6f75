# Macro placement from the data flow

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set halo $::env(MACRO_HALO)
set channel $::env(PIN_CHANNEL)

# Find the macros by master and instance name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc find_macro {master pattern} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set wide_master RM_IHPSG13_1P_512x64_c2_bm_bist
set narrow_master RM_IHPSG13_1P_512x32_c2_bm_bist
for {set bank 0} {$bank < 6} {incr bank} {
  set ring_bank($bank) [find_macro $wide_master "*u_ring_bank$bank.*"]
}
set context_ram [find_macro $wide_master "*u_context_ram.*"]
set xprod_ram [find_macro $wide_master "*u_xprod_ram.*"]
set cand_ram0 [find_macro $wide_master "*u_cand_ram0.*"]
set cand_ram1 [find_macro $wide_master "*u_cand_ram1.*"]
set score_ram0 [find_macro $narrow_master "*u_score_ram0.*"]
set score_ram1 [find_macro $narrow_master "*u_score_ram1.*"]
if {[llength $macros] != 12} {
  error "expected 12 macros, found [llength $macros]"
}
set db [ord::get_db]
set wide [expr {double([[$db findMaster $wide_master] getWidth]) / $micron}]
set narrow [expr {double([[$db findMaster $narrow_master] getWidth]) / $micron}]
set tall [expr {double([[$db findMaster $wide_master] getHeight]) / $micron}]

# Snap to the site columns and rows of the core
proc snap_x {x direction} {
  set steps [expr {($x - $::core_left) / $::site_width}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$::core_left + $steps * $::site_width}]
}
proc snap_y {y direction} {
  set steps [expr {($y - $::core_bottom) / $::row_height}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$::core_bottom + $steps * $::row_height}]
}

# Orientation R0 has the pins on the bottom edge, MX on the top edge
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %-34s %s at %.3f %.3f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $::micron}] [expr {double([$box yMin]) / $::micron}]]
}

# Place the ring as a west column of facing pairs, bank 1 at the bottom
set ring_x $core_left
set pair_y $core_bottom
foreach {lower upper} {1 0 3 2 5 4} {
  place $ring_bank($lower) $ring_x $pair_y MX
  set upper_y [snap_y [expr {$pair_y + $tall + $channel}] up]
  place $ring_bank($upper) $ring_x $upper_y R0
  set pair_y [snap_y [expr {$upper_y + $tall + $halo}] up]
}
set ring_top [expr {$pair_y - $halo}]

# Place the search RAMs as an east column of facing pairs from the top
set search_x [snap_x [expr {$core_right - $wide}] down]
set cand0_y [snap_y [expr {$core_top - $tall}] down]
place $cand_ram0 $search_x $cand0_y R0
set cand1_y [snap_y [expr {$cand0_y - $channel - $tall}] down]
place $cand_ram1 $search_x $cand1_y MX
set score_x [snap_x [expr {$core_right - $narrow}] down]
set score0_y [snap_y [expr {$cand1_y - $halo - $tall}] down]
place $score_ram0 $score_x $score0_y R0
set score1_y [snap_y [expr {$score0_y - $channel - $tall}] down]
place $score_ram1 $score_x $score1_y MX

# Place the context and cross-product RAMs on the south edge, pins up
place $xprod_ram $search_x $core_bottom MX
set context_x [snap_x [expr {$core_left + $wide + $halo}] up]
place $context_ram $context_x $core_bottom MX

# Check that the plan fits the core
if {$ring_top > $core_top} {
  error [format "the ring column needs %.1f um of height, the core has %.1f" \
    [expr {$ring_top - $core_bottom}] [expr {$core_top - $core_bottom}]]
}
if {$core_bottom + $tall + $halo > $score1_y} {
  error "the cross-product RAM overlaps the halo of the score RAMs"
}
set south_gap [expr {$search_x - ($context_x + $wide)}]
if {$south_gap < 2 * $halo} {
  error [format "only %.1f um of the south edge remain between the context and cross-product RAMs" $south_gap]
}

# Keep cells out of the halos where no pin channel is shared
proc add_halo {inst sides} {
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $::micron}]
  set bottom [expr {double([$box yMin]) / $::micron}]
  set right [expr {double([$box xMax]) / $::micron}]
  set top [expr {double([$box yMax]) / $::micron}]
  set halo $::halo
  foreach side $sides {
    switch $side {
      west {set region [list [expr {$left - $halo}] $bottom $left $top]}
      east {set region [list $right $bottom [expr {$right + $halo}] $top]}
      south {set region [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] $bottom]}
      north {set region [list [expr {$left - $halo}] $top [expr {$right + $halo}] [expr {$top + $halo}]]}
    }
    lassign $region x1 y1 x2 y2
    set x1 [expr {max($x1, $::core_left)}]
    set y1 [expr {max($y1, $::core_bottom)}]
    set x2 [expr {min($x2, $::core_right)}]
    set y2 [expr {min($y2, $::core_top)}]
    if {$x2 > $x1 && $y2 > $y1} {
      odb::dbBlockage_create $::block [expr {round($x1 * $::micron)}] [expr {round($y1 * $::micron)}] \
        [expr {round($x2 * $::micron)}] [expr {round($y2 * $::micron)}]
    }
  }
}
foreach bank {1 3 5} {
  add_halo $ring_bank($bank) {west east south}
}
foreach bank {0 2 4} {
  add_halo $ring_bank($bank) {west east north}
}
add_halo $cand_ram0 {west east north}
add_halo $cand_ram1 {west east south}
add_halo $score_ram0 {west east north}
add_halo $score_ram1 {west east south}
add_halo $context_ram {west east south north}
add_halo $xprod_ram {west east south north}
