# Detailed route and fill
source flow/common.tcl
source flow/macro_diodes.tcl
load_stage $::env(RESULTS)/7_route_global.odb
set_layers

# Rename the nets that share a name with an instance, which a Verilog netlist does not allow
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Renamed $renamed nets that shared a name with an instance"

# Fill the rows before routing, so that the router sees the fill
# Plain fill only, since the kit's decap cells break M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route every net
detailed_route -output_drc $::env(REPORTS)/8_route_drc.rpt -verbose 1

# Repair the antennas that remain, which costs another round of the router each time
# One round left three nets over the limit, so up to three are run.
for {set round 0} {$round < 3 && [check_antennas -report_file $::env(REPORTS)/8_antenna.rpt]} {incr round} {
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 30
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::env(REPORTS)/8_route_drc.rpt -verbose 1
}
if {[check_antennas -report_file $::env(REPORTS)/8_antenna.rpt]} {
  puts "Antenna violations remain after $round rounds of repair, see $::env(REPORTS)/8_antenna.rpt"
}

# Check the SRAM pin diodes and the supplies, and write the routed database
check_macro_diodes
check_supply_pins
write_db $::env(RESULTS)/6_route.odb
