# Flow settings of acr

# Design
TOP = acr

# Kit
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STD_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
STD_LIB_SLOW = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LIB_TYP = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STD_LIB_FAST = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STD_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
SRAM_GDS = $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
SRAM_LIBS_SLOW = $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LIBS_TYP = $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C
SRAM_LIBS_FAST = $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
# Corner names as the views carry them
CORNER_SLOW = slow_1p08V_125C
CORNER_TYP = typ_1p20V_25C
CORNER_FAST = fast_1p32V_m40C
# Extraction rules with nominal RC, scaled for the slow and fast corners as sign-off does
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_SCALE_SLOW = 1.12
RC_SCALE_TYP = 1.0
RC_SCALE_FAST = 0.88

# Tools
THREADS = 8

# Synthesis
ABC_PERIOD_PS = 8680
ABC_DRIVER = sg13g2_buf_4
ABC_LOAD_FF = 6
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Constraints
SDC_FUNC = constraints/func.sdc constraints/acr.sdc
SDC_SHIFT = constraints/shift.sdc constraints/acr.sdc

# Floorplan
# The core keeps the outline of release 1.1, so that the pins and the spare grid stay where they were, and the
# utilization at start follows the netlist.
CORE_UTILIZATION = 0.46
CORE_ASPECT = 1.6
CORE_WIDTH = 2906.40
CORE_HEIGHT = 1818.18
# Margins on the track and row grid
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 11.34
MACRO_HALO = 40
# Rows are cut where they come within this of a macro's top or bottom edge, which removes one row
MACRO_ROW_MARGIN = 2.0
# Shared pin channel of 24 rows between facing SRAMs
PIN_CHANNEL = 90.72
PIN_LAYER_EDGE_WEST_EAST = Metal3
PIN_LAYER_EDGE_NORTH_SOUTH = Metal2
PIN_STEP_MAX = 10.0
PIN_SPAN_MIN = 60.0
PINS_WEST = aid_valid aid_ready aid_data[*] clk_smp rst_smp_n smp_a_i[*] smp_a_q[*] smp_b_i[*] smp_b_q[*]
PINS_EAST = res_valid res_ready res_data[*]
PINS_NORTH = clk_ring rst_ring_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]
PINS_SOUTH = scan_in[*] scan_en rst_core_n clk_core scan_mode scan_out[*]

# Power grid
RAIL_WIDTH = 0.44
STRIPE_TOPMETAL1_WIDTH = 2.2
STRIPE_TOPMETAL1_PITCH = 75.6
STRIPE_METAL5_WIDTH = 1.2
STRIPE_METAL5_PITCH = 75.6
# A pitch under 36 um puts a stripe of each net across every VDD! pin, which is 38.8 um tall
MACRO_STRIPE_WIDTH = 2.0
MACRO_STRIPE_PITCH = 30.0

# Placement
PLACE_DENSITY = 0.60
# Strip kept free beyond the open end of each pin channel during global placement
CHANNEL_STRIP = 150
# Estimated wire of a net leaving a channel over which it gets a buffer at the open end, about 240 fF
CHANNEL_EXIT_LENGTH = 900
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# Scan
SCAN_CHAINS_CORE = 8
SCAN_BALANCE = 0.10

# Clock tree
# clk_core is built by plan (flow/clock_plan.tcl): each regional tap drives up to this many clock gates and
# free drivers, each trunk node up to this many branches, and a repeater stands on every this many um of trunk
CLOCK_TAP_FANOUT = 8
CLOCK_TRUNK_FANOUT = 4
CLOCK_REPEATER_REACH = 600
# Half perimeter of the box of a leaf's registers, and of a clock gate's leaves, in um
CLOCK_LEAF_SPAN = 120
CLOCK_GATE_SPAN = 400
# Slew of a leaf at its registers at the slow corner, which keeps sign-off's 150 ps at the typical corner
# with room (the typical slew is about two thirds of the slow one)
CLOCK_LEAF_SLEW_SLOW = 0.19
# The tree builder still builds the small trees of clk_smp and clk_ring with these
# Leaves of at most 6 sinks leave room for two ECO flops under the fanout limit of 8
CTS_CLUSTER_SIZE = 6
CTS_CLUSTER_DIAMETER = 60
CTS_BUF_DISTANCE = 200
# Clock wires on Metal3 and up have under half the resistance of the lower layers
CLOCK_LAYERS = Metal3 Metal4 Metal5
CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Release 1.2 built clk_core by the tree builder with a sg13g2_buf_16 trunk; the sample and ring trees now take
# sg13g2_buf_8 at the root and trunk (flow/cts.tcl) and these leaves
CTS_TREE_BUFFER = sg13g2_buf_16
CTS_SINK_BUFFER = sg13g2_buf_8
# SRAM clock pins arrive this much before the register mean
# A lead of 0.3 ns at the tree came out as 0.34 to 0.43 ns after extraction, which with the latest
# registers broke the skew limit at the slow corner
SRAM_CLOCK_LEAD = 0.25
CLOCK_INSERTION_MAX = 2.60
CLOCK_SKEW_MAX = 0.6
# The base aims 50 ps inside the skew limit of the late-change revision (0.55 ns at the slow corner), the room
# that two flops of a late change take on a leaf
CLOCK_SKEW_TARGET = 0.50
# Leaves keep room for two more flops under the fanout limit of 8 after every repair stage
LEAF_SINKS_MAX = 6
# A margin of 0.03 ns left two paths 2 ps short after extraction (sign-off of run 007)
HOLD_MARGIN = 0.06

# Routing
ROUTE_SETUP_MARGIN = 0.3
# Timing ECO on the extracted routed database
ECO_SETUP_MARGIN = 0.05
# Hold repaired with 50 ps on the flow's own extraction: 30 ps left 4.7 ps at sign-off's fast corner (run 020)
ECO_HOLD_MARGIN = 0.05
# More room on Metal2 and Metal3 than usual, since the nets of the pin channels turn in the strips beside the SRAMs
LAYER_ADJUST_METAL2 = 0.3
LAYER_ADJUST_METAL3 = 0.3
LAYER_ADJUST_ABOVE = 0.15
ANTENNA_CELL = sg13g2_antennanp
# Plain fill only, since decap cells break M1.b
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
