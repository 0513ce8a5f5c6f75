# Scan shift mode

# Select the scan inputs and open every clock gate
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers and pass the scan ports
set_case_analysis 1 [get_ports scan_mode]

# Shift clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Scan ports, one chain per clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay -max 10.0 {*}$core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -min 0.0 {*}$core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay -max 10.0 {*}$core [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -min 0.0 {*}$core [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set sample [at_mean_arrival clk_smp]
set_input_delay -max 10.0 {*}$sample [get_ports {scan_in[8]}]
set_input_delay -min 0.0 {*}$sample [get_ports {scan_in[8]}]
set_output_delay -max 10.0 {*}$sample [get_ports {scan_out[8]}]
set_output_delay -min 0.0 {*}$sample [get_ports {scan_out[8]}]
set ring [at_mean_arrival clk_ring]
set_input_delay -max 10.0 {*}$ring [get_ports {scan_in[9]}]
set_input_delay -min 0.0 {*}$ring [get_ports {scan_in[9]}]
set_output_delay -max 10.0 {*}$ring [get_ports {scan_out[9]}]
set_output_delay -min 0.0 {*}$ring [get_ports {scan_out[9]}]
