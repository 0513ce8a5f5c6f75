# Equivalence of the patched base netlist with the ECO synthesis
yosys -import

set top $::env(TOP)
set build $::env(CHECK_BUILD)
set std_lib $::env(STD_LIB_SLOW)

# Read cell functions, with every cell that holds state kept as a black box
# Clock gates have a state table, which read_liberty cannot model, so they stay from the first read.
read_liberty -lib $std_lib {*}$::env(SRAM_LIBS_SLOW)
read_liberty -overwrite -ignore_miss_func $std_lib
tee -q -o $build/state_cells.txt select -list {t:$_*DFF*} {t:$_*DLATCH*} {t:$_*SR_*} {t:$_*FF_*}
set channel [open $build/state_cells.txt]
set state_cells [lsort -unique [lmap line [split [read $channel] "\n"] {
  expr {[string trim $line] eq "" ? [continue] : [lindex [split [string trim $line] /] 0]}
}]]
close $channel
blackbox {*}$state_cells
yosys log "Kept as black boxes: [llength $state_cells] cells with state, the clock gates and the macros"

# Read both netlists
read_verilog -noblackbox $::env(CHECK_GOLD)
yosys rename $top gold
read_verilog -noblackbox $::env(CHECK_GATE)
yosys rename $top gate
hierarchy -check
flatten -noscopeinfo
opt_clean gold gate

# Cut at every register, clock gate and macro: their outputs become inputs named after the instance,
# their inputs outputs
expose -evert gold/t:sg13g2_* gold/t:RM_* gate/t:sg13g2_* gate/t:RM_*
opt_clean gold gate

# Check that both sides have the same cut points and ports
proc ports {module} {
  set file $::build/ports_$module.txt
  tee -q -o $file select -list $module/x:*
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp "^$module/(.*)$" [string trim $line] -> name]} {
      lappend names $name
    }
  }
  close $channel
  return [lsort $names]
}
set gold_ports [ports gold]
set gate_ports [ports gate]
set gold_set [dict create {*}[concat {*}[lmap name $gold_ports {list $name 1}]]]
set gate_set [dict create {*}[concat {*}[lmap name $gate_ports {list $name 1}]]]
set only_gold [lmap name $gold_ports {expr {[dict exists $gate_set $name] ? [continue] : $name}}]
set only_gate [lmap name $gate_ports {expr {[dict exists $gold_set $name] ? [continue] : $name}}]
yosys log "Cut points and ports: [llength $gold_ports] in the ECO synthesis, [llength $gate_ports] in the patched base"
foreach name $only_gold {
  yosys log "ECO2 CHECK UNMATCHED: $name only in the ECO synthesis"
}
foreach name $only_gate {
  yosys log "ECO2 CHECK UNMATCHED: $name only in the patched base"
}
if {[llength $only_gold] || [llength $only_gate]} {
  error "[expr {[llength $only_gold] + [llength $only_gate]}] cut points or ports are unmatched"
}

# Hide every other name, so that only the cut points and ports pair
yosys rename -hide gold/w:* gold/x:* %d
yosys rename -hide gate/w:* gate/x:* %d
opt_clean -purge gold gate

# Either write both sides for ABC's equivalence check, or pair them in Yosys and prove each cut point on its own
# The multiplier cones of u_xprod keep equiv_simple busy for about ten of its fourteen minutes. ABC's check
# sweeps for internal equivalences first and takes well under a minute.
if {$::env(CHECK_ENGINE) eq "abc"} {
  design -save cut
  foreach module {gold gate} {
    design -load cut
    hierarchy -top $module
    write_blif $build/$module.blif
  }
  yosys log "ECO2 CHECK CUT WRITTEN"
} else {
  equiv_make gold gate equiv
  hierarchy -top equiv
  equiv_struct
  equiv_simple
  tee -o $build/equiv_status.txt equiv_status
  equiv_status -assert
  yosys log "ECO2 CHECK PROVED"
}
