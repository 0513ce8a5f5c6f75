# Wire RC per layer, written by scripts/rc_compare.py from slow_1p08V_125C.spef
# (medians of 3772 routed nets of at least 200 um); do not edit

set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1.00000E-10
set_layer_rc -layer Metal2 -resistance 8.61420E-04 -capacitance 1.62968E-04
set_layer_rc -layer Metal3 -resistance 1.00529E-03 -capacitance 1.91743E-04
set_layer_rc -layer Metal4 -resistance 9.22653E-04 -capacitance 1.26501E-04
set_layer_rc -layer Metal5 -resistance 7.99586E-04 -capacitance 1.70634E-04
set_layer_rc -via Via1 -resistance 2.0000E-02
set_layer_rc -via Via2 -resistance 2.0000E-02
set_layer_rc -via Via3 -resistance 2.0000E-02
set_layer_rc -via Via4 -resistance 2.0000E-02
set_layer_rc -via TopVia1 -resistance 4.0000E-03
set_layer_rc -via TopVia2 -resistance 2.2000E-03
