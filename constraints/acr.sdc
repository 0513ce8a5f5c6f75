# Interfaces and crossings of acr

# Clock margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Aiding link
set core [at_mean_arrival clk_core]
set_input_delay -max 3.5 {*}$core [get_ports {aid_valid aid_data[*]}]
set_input_delay -min 0.0 {*}$core [get_ports {aid_valid aid_data[*]}]
set_output_delay -max 3.5 {*}$core [get_ports aid_ready]
set_output_delay -min 0.0 {*}$core [get_ports aid_ready]

# Results link
set_input_delay -max 4.3 {*}$core [get_ports res_ready]
set_input_delay -min 0.0 {*}$core [get_ports res_ready]
set_output_delay -max 4.3 {*}$core [get_ports {res_valid res_data[*]}]
set_output_delay -min 0.0 {*}$core [get_ports {res_valid res_data[*]}]

# Samples
set sample [at_mean_arrival clk_smp]
set_input_delay -max 21.0 {*}$sample [get_ports {smp_a_i[*] smp_a_q[*] smp_b_i[*] smp_b_q[*]}]
set_input_delay -min 0.0 {*}$sample [get_ports {smp_a_i[*] smp_a_q[*] smp_b_i[*] smp_b_q[*]}]

# Register ring
set ring [at_mean_arrival clk_ring]
set_input_delay -max 25.0 {*}$ring [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay -min 0.0 {*}$ring [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay -max 25.0 {*}$ring [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay -min 0.0 {*}$ring [get_ports {ring_out_valid ring_out_data[*]}]

# Sample FIFO crossing
# Gray pointers and synchronized flags must settle within one core period, so no word is seen half old and half new.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
# The synchronizer stages give this crossing its hold margin, so only the bound above is timed.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
# The read side's running flag returns to the sample side under the same one-period bound; the read pointer does not cross.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
# The synchronizer stages give this crossing its hold margin, so only the bound above is timed.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# Register ring crossing
# The request toggle and the ring side's core-down flag pass through synchronizers; the request and its data are
# held until acknowledged, and one core period bounds their skew.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The synchronizer stages give this crossing its hold margin, so only the bound above is timed.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The acknowledge toggle, the core's up flag and the held response return under the same one-period bound.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The synchronizer stages give this crossing its hold margin, so only the bound above is timed.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Asynchronous resets
# Each reset is asserted asynchronously and released through a synchronizer, so its input needs only a bound of one core period.
set_max_delay 8.68 -from [get_ports {rst_core_n rst_smp_n rst_ring_n}]
# Release is retimed by the synchronizer stages, so the inputs carry no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_ring_n}]
