# Functional mode

# Deselect the scan inputs and let the clock gates gate
set_case_analysis 0 [get_ports scan_en]
# Release the resets through their synchronizers and hold the scan ports off
set_case_analysis 0 [get_ports scan_mode]

# Core clock
create_clock -name clk_core -period 8.68 [get_ports clk_core]

# Sample clock
create_clock -name clk_smp -period 52.08 [get_ports clk_smp]

# Ring clock
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
