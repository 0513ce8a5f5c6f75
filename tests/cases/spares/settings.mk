# Settings for the spare cell and clock leaf cases

CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 11.34
MACRO_HALO = 40
LEAF_SINKS_MAX = 6
