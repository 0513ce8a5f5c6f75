# Seaside-ACR attitude correlator limits
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 52.08
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Aiding link from the adjacent tracking engine
[[timing.port]]
name = "aid_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Results link to the fabric bridge
[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# Sample port
[[timing.port]]
name = "smp_*"
modes = ["func", "shift"]
input_ns = [0.0, 21.0]

# Register ring
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Scan data in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Correlator and search cycles of the workload run
[[goal]]
figure = "bench_segment_cycles"
max = 38400

[[goal]]
figure = "bench_search_cycles"
max = 16500

# Outline at RTL freeze: 46% starting utilization on a 1.6:1 core, with the row margins
[[goal]]
figure = "die_area_um2"
max = 5400000

# Power of the workload run at the typical corner
[[goal]]
figure = "power_mw"
max = 35.0
