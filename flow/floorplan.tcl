# Floorplan
source flow/common.tcl
load_stage $::env(RESULTS)/2_scan.odb
read_constraints func
check_constrained func

# Measure the cells and macros against the pinned core
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Core %.2f x %.2f um for %.0f um2 of cells and macros: utilization %.2f%%, aspect %.3f" \
  $core_width $core_height $area [expr {100 * $area / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]

# Make tracks on the cell pins, 0.48 um across and 0.42 um up, since the platform's tracks miss them
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

source flow/macro_place.tcl

# Remove rows under macros, beside their east and west edges, and the row next to their top and bottom
# edges, since a cell rail there lies within Metal1 and N-well spacing of the macro's own shapes
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_ROW_MARGIN)

source flow/pin_place.tcl

write_db $::env(RESULTS)/3_floorplan.odb
write_def $::env(RESULTS)/3_floorplan.def
