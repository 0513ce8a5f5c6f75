# Settings for the floorplan check cases

CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 11.34
MACRO_HALO = 40
MACRO_ROW_MARGIN = 2.0
PINS_WEST = aid_valid
PINS_EAST = res_valid
PINS_NORTH = ring_in_valid
PINS_SOUTH = clk_core
