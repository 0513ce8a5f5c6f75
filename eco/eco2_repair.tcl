# ECO 2, second round: repair the new cells on the routed first round's own extraction, then reroute
# In run 012 the repair of the new cells on placement estimates read the path from
# u_ring_port.access_address[0] into u_regs.margin[5] at +0.225 ns, and sign-off's extraction of the routed
# result at -0.664 ns. This round times the routed first round on its extraction at both corners, repairs
# the cells that ECO 2 added with the base's cells held as in the first round, and reroutes what changed.
source flow/common.tcl
source flow/reroute.tcl
load_stage $::env(ECO_START) {slow fast}
read_spef -corner slow $::env(ECO_START_SPEF_SLOW)
read_spef -corner fast $::env(ECO_START_SPEF_FAST)

# Cells of ECO 2's starting database
set base_cells {}
set channel [open $::env(ECO_BASE_CELLS)]
while {[gets $channel line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend base_cells [string trim $line]
  }
}
close $channel
puts "Second round: [llength $base_cells] cells of the starting database held"
if {![llength $base_cells]} {
  error "$::env(ECO_BASE_CELLS) names no cells"
}

start_round
repair_new_cells $base_cells extracted
finish_round {}
write_result $::env(ECO_RESULT)
