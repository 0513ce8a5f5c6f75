# Flow settings of acr

# Design
TOP = acr

# Kit
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STD_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
STD_LIB_SLOW = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
SRAM_LIBS_SLOW = $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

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
CORE_UTILIZATION = 0.46
CORE_ASPECT = 1.6
# Margins on the track and row grid
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 11.34
MACRO_HALO = 40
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
# A pitch under 36 um puts a stripe of each net across every VDD! pin, which is 38.8 um tall
MACRO_STRIPE_WIDTH = 2.0
MACRO_STRIPE_PITCH = 30.0

# Placement
PLACE_DENSITY = 0.60
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# Scan
SCAN_CHAINS_CORE = 8
SCAN_BALANCE = 0.10
