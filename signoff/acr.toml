# acr, base revision
include = "signoff/acr.limits.toml"
design = "design.json"

# Stage whose database the layout checks read; an early run names another
[vars]
final = "6_final"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/$final.odb"
gds = "build/flow/results/6_final.gds"

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/acr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/acr.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset synchronizer of clk_core, its only load; the sample and ring sides see the core through acr_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_smp_n"]
to = ["u_smp_reset_sync.sync_stage1", "u_smp_reset_sync.sync_stage2"]
reason = "the sample reset is asserted asynchronously and released through the two-stage reset synchronizer of clk_smp, its only load; the core sees the sample side through acr_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.sync_stage1", "u_ring_reset_sync.sync_stage2"]
reason = "the ring reset is asserted asynchronously and released through the two-stage reset synchronizer of clk_ring, its only load; the core sees the ring side through acr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.write_pointer_gray[*]_reg", "u_ingest.write_pointer[3]_reg", "u_ingest.writing_reg", "u_ingest.write_cleared_reg", "u_ingest.read_running"]
reason = "sample FIFO: Gray write pointer, the write side's start and clear state, and the read side's running flag, each through acr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_port.request_toggle", "u_ring_port.response_toggle", "u_ring_port.core_up", "u_ring_port.ring_core_down_reg"]
reason = "register ring handshake: request and response toggles, the core's up flag and the ring side's core-down flag, each through acr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.fifo_entry"]
reason = "FIFO words are read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.restart_count_smp"]
reason = "the restart count is written once before the write side starts and is taken behind the synchronized start flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring_port.held_request_write", "u_ring_port.held_request_address", "u_ring_port.held_request_data"]
reason = "the ring request is held from its toggle until the response toggle returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_port.held_response_data"]
reason = "the response data is held from the core's toggle until the next request"

# Scan chains and their port gates come with the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches ten chains after synthesis; functional mode holds both scan controls at 0"

# Feed points of the drop analysis
# Each TopMetal1 stripe is fed where a TopMetal2 strap of its net would cross it, every 200 um,
# VDD straps half a pitch from the die's bottom edge and VSS straps a whole pitch from it.
# Written by scripts/power_sources.py from build/flow/results/5_place.def.
[power]
sources.VDD = [
  ["TopMetal1", 66.78, 100.00],
  ["TopMetal1", 66.78, 300.00],
  ["TopMetal1", 66.78, 500.00],
  ["TopMetal1", 66.78, 700.00],
  ["TopMetal1", 66.78, 900.00],
  ["TopMetal1", 66.78, 1100.00],
  ["TopMetal1", 66.78, 1300.00],
  ["TopMetal1", 66.78, 1500.00],
  ["TopMetal1", 66.78, 1700.00],
  ["TopMetal1", 142.38, 100.00],
  ["TopMetal1", 142.38, 300.00],
  ["TopMetal1", 142.38, 500.00],
  ["TopMetal1", 142.38, 700.00],
  ["TopMetal1", 142.38, 900.00],
  ["TopMetal1", 142.38, 1100.00],
  ["TopMetal1", 142.38, 1300.00],
  ["TopMetal1", 142.38, 1500.00],
  ["TopMetal1", 142.38, 1700.00],
  ["TopMetal1", 217.98, 100.00],
  ["TopMetal1", 217.98, 300.00],
  ["TopMetal1", 217.98, 500.00],
  ["TopMetal1", 217.98, 700.00],
  ["TopMetal1", 217.98, 900.00],
  ["TopMetal1", 217.98, 1100.00],
  ["TopMetal1", 217.98, 1300.00],
  ["TopMetal1", 217.98, 1500.00],
  ["TopMetal1", 217.98, 1700.00],
  ["TopMetal1", 293.58, 100.00],
  ["TopMetal1", 293.58, 300.00],
  ["TopMetal1", 293.58, 500.00],
  ["TopMetal1", 293.58, 700.00],
  ["TopMetal1", 293.58, 900.00],
  ["TopMetal1", 293.58, 1100.00],
  ["TopMetal1", 293.58, 1300.00],
  ["TopMetal1", 293.58, 1500.00],
  ["TopMetal1", 293.58, 1700.00],
  ["TopMetal1", 369.18, 100.00],
  ["TopMetal1", 369.18, 300.00],
  ["TopMetal1", 369.18, 500.00],
  ["TopMetal1", 369.18, 700.00],
  ["TopMetal1", 369.18, 900.00],
  ["TopMetal1", 369.18, 1100.00],
  ["TopMetal1", 369.18, 1300.00],
  ["TopMetal1", 369.18, 1500.00],
  ["TopMetal1", 369.18, 1700.00],
  ["TopMetal1", 444.78, 100.00],
  ["TopMetal1", 444.78, 300.00],
  ["TopMetal1", 444.78, 500.00],
  ["TopMetal1", 444.78, 700.00],
  ["TopMetal1", 444.78, 900.00],
  ["TopMetal1", 444.78, 1100.00],
  ["TopMetal1", 444.78, 1300.00],
  ["TopMetal1", 444.78, 1500.00],
  ["TopMetal1", 444.78, 1700.00],
  ["TopMetal1", 520.38, 100.00],
  ["TopMetal1", 520.38, 300.00],
  ["TopMetal1", 520.38, 500.00],
  ["TopMetal1", 520.38, 700.00],
  ["TopMetal1", 520.38, 900.00],
  ["TopMetal1", 520.38, 1100.00],
  ["TopMetal1", 520.38, 1300.00],
  ["TopMetal1", 520.38, 1500.00],
  ["TopMetal1", 520.38, 1700.00],
  ["TopMetal1", 595.98, 100.00],
  ["TopMetal1", 595.98, 300.00],
  ["TopMetal1", 595.98, 500.00],
  ["TopMetal1", 595.98, 700.00],
  ["TopMetal1", 595.98, 900.00],
  ["TopMetal1", 595.98, 1100.00],
  ["TopMetal1", 595.98, 1300.00],
  ["TopMetal1", 595.98, 1500.00],
  ["TopMetal1", 595.98, 1700.00],
  ["TopMetal1", 671.58, 100.00],
  ["TopMetal1", 671.58, 300.00],
  ["TopMetal1", 671.58, 500.00],
  ["TopMetal1", 671.58, 700.00],
  ["TopMetal1", 671.58, 900.00],
  ["TopMetal1", 671.58, 1100.00],
  ["TopMetal1", 671.58, 1300.00],
  ["TopMetal1", 671.58, 1500.00],
  ["TopMetal1", 671.58, 1700.00],
  ["TopMetal1", 747.18, 100.00],
  ["TopMetal1", 747.18, 300.00],
  ["TopMetal1", 747.18, 500.00],
  ["TopMetal1", 747.18, 700.00],
  ["TopMetal1", 747.18, 900.00],
  ["TopMetal1", 747.18, 1100.00],
  ["TopMetal1", 747.18, 1300.00],
  ["TopMetal1", 747.18, 1500.00],
  ["TopMetal1", 747.18, 1700.00],
  ["TopMetal1", 822.78, 100.00],
  ["TopMetal1", 822.78, 300.00],
  ["TopMetal1", 822.78, 500.00],
  ["TopMetal1", 822.78, 700.00],
  ["TopMetal1", 822.78, 900.00],
  ["TopMetal1", 822.78, 1100.00],
  ["TopMetal1", 822.78, 1300.00],
  ["TopMetal1", 822.78, 1500.00],
  ["TopMetal1", 822.78, 1700.00],
  ["TopMetal1", 898.38, 100.00],
  ["TopMetal1", 898.38, 300.00],
  ["TopMetal1", 898.38, 500.00],
  ["TopMetal1", 898.38, 700.00],
  ["TopMetal1", 898.38, 900.00],
  ["TopMetal1", 898.38, 1100.00],
  ["TopMetal1", 898.38, 1300.00],
  ["TopMetal1", 898.38, 1500.00],
  ["TopMetal1", 898.38, 1700.00],
  ["TopMetal1", 973.98, 100.00],
  ["TopMetal1", 973.98, 300.00],
  ["TopMetal1", 973.98, 500.00],
  ["TopMetal1", 973.98, 700.00],
  ["TopMetal1", 973.98, 900.00],
  ["TopMetal1", 973.98, 1100.00],
  ["TopMetal1", 973.98, 1300.00],
  ["TopMetal1", 973.98, 1500.00],
  ["TopMetal1", 973.98, 1700.00],
  ["TopMetal1", 1049.58, 100.00],
  ["TopMetal1", 1049.58, 300.00],
  ["TopMetal1", 1049.58, 500.00],
  ["TopMetal1", 1049.58, 700.00],
  ["TopMetal1", 1049.58, 900.00],
  ["TopMetal1", 1049.58, 1100.00],
  ["TopMetal1", 1049.58, 1300.00],
  ["TopMetal1", 1049.58, 1500.00],
  ["TopMetal1", 1049.58, 1700.00],
  ["TopMetal1", 1125.18, 100.00],
  ["TopMetal1", 1125.18, 300.00],
  ["TopMetal1", 1125.18, 500.00],
  ["TopMetal1", 1125.18, 700.00],
  ["TopMetal1", 1125.18, 900.00],
  ["TopMetal1", 1125.18, 1100.00],
  ["TopMetal1", 1125.18, 1300.00],
  ["TopMetal1", 1125.18, 1500.00],
  ["TopMetal1", 1125.18, 1700.00],
  ["TopMetal1", 1200.78, 100.00],
  ["TopMetal1", 1200.78, 300.00],
  ["TopMetal1", 1200.78, 500.00],
  ["TopMetal1", 1200.78, 700.00],
  ["TopMetal1", 1200.78, 900.00],
  ["TopMetal1", 1200.78, 1100.00],
  ["TopMetal1", 1200.78, 1300.00],
  ["TopMetal1", 1200.78, 1500.00],
  ["TopMetal1", 1200.78, 1700.00],
  ["TopMetal1", 1276.38, 100.00],
  ["TopMetal1", 1276.38, 300.00],
  ["TopMetal1", 1276.38, 500.00],
  ["TopMetal1", 1276.38, 700.00],
  ["TopMetal1", 1276.38, 900.00],
  ["TopMetal1", 1276.38, 1100.00],
  ["TopMetal1", 1276.38, 1300.00],
  ["TopMetal1", 1276.38, 1500.00],
  ["TopMetal1", 1276.38, 1700.00],
  ["TopMetal1", 1351.98, 100.00],
  ["TopMetal1", 1351.98, 300.00],
  ["TopMetal1", 1351.98, 500.00],
  ["TopMetal1", 1351.98, 700.00],
  ["TopMetal1", 1351.98, 900.00],
  ["TopMetal1", 1351.98, 1100.00],
  ["TopMetal1", 1351.98, 1300.00],
  ["TopMetal1", 1351.98, 1500.00],
  ["TopMetal1", 1351.98, 1700.00],
  ["TopMetal1", 1427.58, 100.00],
  ["TopMetal1", 1427.58, 300.00],
  ["TopMetal1", 1427.58, 500.00],
  ["TopMetal1", 1427.58, 700.00],
  ["TopMetal1", 1427.58, 900.00],
  ["TopMetal1", 1427.58, 1100.00],
  ["TopMetal1", 1427.58, 1300.00],
  ["TopMetal1", 1427.58, 1500.00],
  ["TopMetal1", 1427.58, 1700.00],
  ["TopMetal1", 1503.18, 100.00],
  ["TopMetal1", 1503.18, 300.00],
  ["TopMetal1", 1503.18, 500.00],
  ["TopMetal1", 1503.18, 700.00],
  ["TopMetal1", 1503.18, 900.00],
  ["TopMetal1", 1503.18, 1100.00],
  ["TopMetal1", 1503.18, 1300.00],
  ["TopMetal1", 1503.18, 1500.00],
  ["TopMetal1", 1503.18, 1700.00],
  ["TopMetal1", 1578.78, 100.00],
  ["TopMetal1", 1578.78, 300.00],
  ["TopMetal1", 1578.78, 500.00],
  ["TopMetal1", 1578.78, 700.00],
  ["TopMetal1", 1578.78, 900.00],
  ["TopMetal1", 1578.78, 1100.00],
  ["TopMetal1", 1578.78, 1300.00],
  ["TopMetal1", 1578.78, 1500.00],
  ["TopMetal1", 1578.78, 1700.00],
  ["TopMetal1", 1654.38, 100.00],
  ["TopMetal1", 1654.38, 300.00],
  ["TopMetal1", 1654.38, 500.00],
  ["TopMetal1", 1654.38, 700.00],
  ["TopMetal1", 1654.38, 900.00],
  ["TopMetal1", 1654.38, 1100.00],
  ["TopMetal1", 1654.38, 1300.00],
  ["TopMetal1", 1654.38, 1500.00],
  ["TopMetal1", 1654.38, 1700.00],
  ["TopMetal1", 1729.98, 100.00],
  ["TopMetal1", 1729.98, 300.00],
  ["TopMetal1", 1729.98, 500.00],
  ["TopMetal1", 1729.98, 700.00],
  ["TopMetal1", 1729.98, 900.00],
  ["TopMetal1", 1729.98, 1100.00],
  ["TopMetal1", 1729.98, 1300.00],
  ["TopMetal1", 1729.98, 1500.00],
  ["TopMetal1", 1729.98, 1700.00],
  ["TopMetal1", 1805.58, 100.00],
  ["TopMetal1", 1805.58, 300.00],
  ["TopMetal1", 1805.58, 500.00],
  ["TopMetal1", 1805.58, 700.00],
  ["TopMetal1", 1805.58, 900.00],
  ["TopMetal1", 1805.58, 1100.00],
  ["TopMetal1", 1805.58, 1300.00],
  ["TopMetal1", 1805.58, 1500.00],
  ["TopMetal1", 1805.58, 1700.00],
  ["TopMetal1", 1881.18, 100.00],
  ["TopMetal1", 1881.18, 300.00],
  ["TopMetal1", 1881.18, 500.00],
  ["TopMetal1", 1881.18, 700.00],
  ["TopMetal1", 1881.18, 900.00],
  ["TopMetal1", 1881.18, 1100.00],
  ["TopMetal1", 1881.18, 1300.00],
  ["TopMetal1", 1881.18, 1500.00],
  ["TopMetal1", 1881.18, 1700.00],
  ["TopMetal1", 1956.78, 100.00],
  ["TopMetal1", 1956.78, 300.00],
  ["TopMetal1", 1956.78, 500.00],
  ["TopMetal1", 1956.78, 700.00],
  ["TopMetal1", 1956.78, 900.00],
  ["TopMetal1", 1956.78, 1100.00],
  ["TopMetal1", 1956.78, 1300.00],
  ["TopMetal1", 1956.78, 1500.00],
  ["TopMetal1", 1956.78, 1700.00],
  ["TopMetal1", 2032.38, 100.00],
  ["TopMetal1", 2032.38, 300.00],
  ["TopMetal1", 2032.38, 500.00],
  ["TopMetal1", 2032.38, 700.00],
  ["TopMetal1", 2032.38, 900.00],
  ["TopMetal1", 2032.38, 1100.00],
  ["TopMetal1", 2032.38, 1300.00],
  ["TopMetal1", 2032.38, 1500.00],
  ["TopMetal1", 2032.38, 1700.00],
  ["TopMetal1", 2107.98, 100.00],
  ["TopMetal1", 2107.98, 300.00],
  ["TopMetal1", 2107.98, 500.00],
  ["TopMetal1", 2107.98, 700.00],
  ["TopMetal1", 2107.98, 900.00],
  ["TopMetal1", 2107.98, 1100.00],
  ["TopMetal1", 2107.98, 1300.00],
  ["TopMetal1", 2107.98, 1500.00],
  ["TopMetal1", 2107.98, 1700.00],
  ["TopMetal1", 2183.58, 100.00],
  ["TopMetal1", 2183.58, 300.00],
  ["TopMetal1", 2183.58, 500.00],
  ["TopMetal1", 2183.58, 700.00],
  ["TopMetal1", 2183.58, 900.00],
  ["TopMetal1", 2183.58, 1100.00],
  ["TopMetal1", 2183.58, 1300.00],
  ["TopMetal1", 2183.58, 1500.00],
  ["TopMetal1", 2183.58, 1700.00],
  ["TopMetal1", 2259.18, 100.00],
  ["TopMetal1", 2259.18, 300.00],
  ["TopMetal1", 2259.18, 500.00],
  ["TopMetal1", 2259.18, 700.00],
  ["TopMetal1", 2259.18, 900.00],
  ["TopMetal1", 2259.18, 1100.00],
  ["TopMetal1", 2259.18, 1300.00],
  ["TopMetal1", 2259.18, 1500.00],
  ["TopMetal1", 2259.18, 1700.00],
  ["TopMetal1", 2334.78, 100.00],
  ["TopMetal1", 2334.78, 300.00],
  ["TopMetal1", 2334.78, 500.00],
  ["TopMetal1", 2334.78, 700.00],
  ["TopMetal1", 2334.78, 900.00],
  ["TopMetal1", 2334.78, 1100.00],
  ["TopMetal1", 2334.78, 1300.00],
  ["TopMetal1", 2334.78, 1500.00],
  ["TopMetal1", 2334.78, 1700.00],
  ["TopMetal1", 2410.38, 100.00],
  ["TopMetal1", 2410.38, 300.00],
  ["TopMetal1", 2410.38, 500.00],
  ["TopMetal1", 2410.38, 700.00],
  ["TopMetal1", 2410.38, 900.00],
  ["TopMetal1", 2410.38, 1100.00],
  ["TopMetal1", 2410.38, 1300.00],
  ["TopMetal1", 2410.38, 1500.00],
  ["TopMetal1", 2410.38, 1700.00],
  ["TopMetal1", 2485.98, 100.00],
  ["TopMetal1", 2485.98, 300.00],
  ["TopMetal1", 2485.98, 500.00],
  ["TopMetal1", 2485.98, 700.00],
  ["TopMetal1", 2485.98, 900.00],
  ["TopMetal1", 2485.98, 1100.00],
  ["TopMetal1", 2485.98, 1300.00],
  ["TopMetal1", 2485.98, 1500.00],
  ["TopMetal1", 2485.98, 1700.00],
  ["TopMetal1", 2561.58, 100.00],
  ["TopMetal1", 2561.58, 300.00],
  ["TopMetal1", 2561.58, 500.00],
  ["TopMetal1", 2561.58, 700.00],
  ["TopMetal1", 2561.58, 900.00],
  ["TopMetal1", 2561.58, 1100.00],
  ["TopMetal1", 2561.58, 1300.00],
  ["TopMetal1", 2561.58, 1500.00],
  ["TopMetal1", 2561.58, 1700.00],
  ["TopMetal1", 2637.18, 100.00],
  ["TopMetal1", 2637.18, 300.00],
  ["TopMetal1", 2637.18, 500.00],
  ["TopMetal1", 2637.18, 700.00],
  ["TopMetal1", 2637.18, 900.00],
  ["TopMetal1", 2637.18, 1100.00],
  ["TopMetal1", 2637.18, 1300.00],
  ["TopMetal1", 2637.18, 1500.00],
  ["TopMetal1", 2637.18, 1700.00],
  ["TopMetal1", 2712.78, 100.00],
  ["TopMetal1", 2712.78, 300.00],
  ["TopMetal1", 2712.78, 500.00],
  ["TopMetal1", 2712.78, 700.00],
  ["TopMetal1", 2712.78, 900.00],
  ["TopMetal1", 2712.78, 1100.00],
  ["TopMetal1", 2712.78, 1300.00],
  ["TopMetal1", 2712.78, 1500.00],
  ["TopMetal1", 2712.78, 1700.00],
  ["TopMetal1", 2788.38, 100.00],
  ["TopMetal1", 2788.38, 300.00],
  ["TopMetal1", 2788.38, 500.00],
  ["TopMetal1", 2788.38, 700.00],
  ["TopMetal1", 2788.38, 900.00],
  ["TopMetal1", 2788.38, 1100.00],
  ["TopMetal1", 2788.38, 1300.00],
  ["TopMetal1", 2788.38, 1500.00],
  ["TopMetal1", 2788.38, 1700.00],
  ["TopMetal1", 2863.98, 100.00],
  ["TopMetal1", 2863.98, 300.00],
  ["TopMetal1", 2863.98, 500.00],
  ["TopMetal1", 2863.98, 700.00],
  ["TopMetal1", 2863.98, 900.00],
  ["TopMetal1", 2863.98, 1100.00],
  ["TopMetal1", 2863.98, 1300.00],
  ["TopMetal1", 2863.98, 1500.00],
  ["TopMetal1", 2863.98, 1700.00],
]
sources.VSS = [
  ["TopMetal1", 28.98, 200.00],
  ["TopMetal1", 28.98, 400.00],
  ["TopMetal1", 28.98, 600.00],
  ["TopMetal1", 28.98, 800.00],
  ["TopMetal1", 28.98, 1000.00],
  ["TopMetal1", 28.98, 1200.00],
  ["TopMetal1", 28.98, 1400.00],
  ["TopMetal1", 28.98, 1600.00],
  ["TopMetal1", 28.98, 1800.00],
  ["TopMetal1", 104.58, 200.00],
  ["TopMetal1", 104.58, 400.00],
  ["TopMetal1", 104.58, 600.00],
  ["TopMetal1", 104.58, 800.00],
  ["TopMetal1", 104.58, 1000.00],
  ["TopMetal1", 104.58, 1200.00],
  ["TopMetal1", 104.58, 1400.00],
  ["TopMetal1", 104.58, 1600.00],
  ["TopMetal1", 104.58, 1800.00],
  ["TopMetal1", 180.18, 200.00],
  ["TopMetal1", 180.18, 400.00],
  ["TopMetal1", 180.18, 600.00],
  ["TopMetal1", 180.18, 800.00],
  ["TopMetal1", 180.18, 1000.00],
  ["TopMetal1", 180.18, 1200.00],
  ["TopMetal1", 180.18, 1400.00],
  ["TopMetal1", 180.18, 1600.00],
  ["TopMetal1", 180.18, 1800.00],
  ["TopMetal1", 255.78, 200.00],
  ["TopMetal1", 255.78, 400.00],
  ["TopMetal1", 255.78, 600.00],
  ["TopMetal1", 255.78, 800.00],
  ["TopMetal1", 255.78, 1000.00],
  ["TopMetal1", 255.78, 1200.00],
  ["TopMetal1", 255.78, 1400.00],
  ["TopMetal1", 255.78, 1600.00],
  ["TopMetal1", 255.78, 1800.00],
  ["TopMetal1", 331.38, 200.00],
  ["TopMetal1", 331.38, 400.00],
  ["TopMetal1", 331.38, 600.00],
  ["TopMetal1", 331.38, 800.00],
  ["TopMetal1", 331.38, 1000.00],
  ["TopMetal1", 331.38, 1200.00],
  ["TopMetal1", 331.38, 1400.00],
  ["TopMetal1", 331.38, 1600.00],
  ["TopMetal1", 331.38, 1800.00],
  ["TopMetal1", 406.98, 200.00],
  ["TopMetal1", 406.98, 400.00],
  ["TopMetal1", 406.98, 600.00],
  ["TopMetal1", 406.98, 800.00],
  ["TopMetal1", 406.98, 1000.00],
  ["TopMetal1", 406.98, 1200.00],
  ["TopMetal1", 406.98, 1400.00],
  ["TopMetal1", 406.98, 1600.00],
  ["TopMetal1", 406.98, 1800.00],
  ["TopMetal1", 482.58, 200.00],
  ["TopMetal1", 482.58, 400.00],
  ["TopMetal1", 482.58, 600.00],
  ["TopMetal1", 482.58, 800.00],
  ["TopMetal1", 482.58, 1000.00],
  ["TopMetal1", 482.58, 1200.00],
  ["TopMetal1", 482.58, 1400.00],
  ["TopMetal1", 482.58, 1600.00],
  ["TopMetal1", 482.58, 1800.00],
  ["TopMetal1", 558.18, 200.00],
  ["TopMetal1", 558.18, 400.00],
  ["TopMetal1", 558.18, 600.00],
  ["TopMetal1", 558.18, 800.00],
  ["TopMetal1", 558.18, 1000.00],
  ["TopMetal1", 558.18, 1200.00],
  ["TopMetal1", 558.18, 1400.00],
  ["TopMetal1", 558.18, 1600.00],
  ["TopMetal1", 558.18, 1800.00],
  ["TopMetal1", 633.78, 200.00],
  ["TopMetal1", 633.78, 400.00],
  ["TopMetal1", 633.78, 600.00],
  ["TopMetal1", 633.78, 800.00],
  ["TopMetal1", 633.78, 1000.00],
  ["TopMetal1", 633.78, 1200.00],
  ["TopMetal1", 633.78, 1400.00],
  ["TopMetal1", 633.78, 1600.00],
  ["TopMetal1", 633.78, 1800.00],
  ["TopMetal1", 709.38, 200.00],
  ["TopMetal1", 709.38, 400.00],
  ["TopMetal1", 709.38, 600.00],
  ["TopMetal1", 709.38, 800.00],
  ["TopMetal1", 709.38, 1000.00],
  ["TopMetal1", 709.38, 1200.00],
  ["TopMetal1", 709.38, 1400.00],
  ["TopMetal1", 709.38, 1600.00],
  ["TopMetal1", 709.38, 1800.00],
  ["TopMetal1", 784.98, 200.00],
  ["TopMetal1", 784.98, 400.00],
  ["TopMetal1", 784.98, 600.00],
  ["TopMetal1", 784.98, 800.00],
  ["TopMetal1", 784.98, 1000.00],
  ["TopMetal1", 784.98, 1200.00],
  ["TopMetal1", 784.98, 1400.00],
  ["TopMetal1", 784.98, 1600.00],
  ["TopMetal1", 784.98, 1800.00],
  ["TopMetal1", 860.58, 200.00],
  ["TopMetal1", 860.58, 400.00],
  ["TopMetal1", 860.58, 600.00],
  ["TopMetal1", 860.58, 800.00],
  ["TopMetal1", 860.58, 1000.00],
  ["TopMetal1", 860.58, 1200.00],
  ["TopMetal1", 860.58, 1400.00],
  ["TopMetal1", 860.58, 1600.00],
  ["TopMetal1", 860.58, 1800.00],
  ["TopMetal1", 936.18, 200.00],
  ["TopMetal1", 936.18, 400.00],
  ["TopMetal1", 936.18, 600.00],
  ["TopMetal1", 936.18, 800.00],
  ["TopMetal1", 936.18, 1000.00],
  ["TopMetal1", 936.18, 1200.00],
  ["TopMetal1", 936.18, 1400.00],
  ["TopMetal1", 936.18, 1600.00],
  ["TopMetal1", 936.18, 1800.00],
  ["TopMetal1", 1011.78, 200.00],
  ["TopMetal1", 1011.78, 400.00],
  ["TopMetal1", 1011.78, 600.00],
  ["TopMetal1", 1011.78, 800.00],
  ["TopMetal1", 1011.78, 1000.00],
  ["TopMetal1", 1011.78, 1200.00],
  ["TopMetal1", 1011.78, 1400.00],
  ["TopMetal1", 1011.78, 1600.00],
  ["TopMetal1", 1011.78, 1800.00],
  ["TopMetal1", 1087.38, 200.00],
  ["TopMetal1", 1087.38, 400.00],
  ["TopMetal1", 1087.38, 600.00],
  ["TopMetal1", 1087.38, 800.00],
  ["TopMetal1", 1087.38, 1000.00],
  ["TopMetal1", 1087.38, 1200.00],
  ["TopMetal1", 1087.38, 1400.00],
  ["TopMetal1", 1087.38, 1600.00],
  ["TopMetal1", 1087.38, 1800.00],
  ["TopMetal1", 1162.98, 200.00],
  ["TopMetal1", 1162.98, 400.00],
  ["TopMetal1", 1162.98, 600.00],
  ["TopMetal1", 1162.98, 800.00],
  ["TopMetal1", 1162.98, 1000.00],
  ["TopMetal1", 1162.98, 1200.00],
  ["TopMetal1", 1162.98, 1400.00],
  ["TopMetal1", 1162.98, 1600.00],
  ["TopMetal1", 1162.98, 1800.00],
  ["TopMetal1", 1238.58, 200.00],
  ["TopMetal1", 1238.58, 400.00],
  ["TopMetal1", 1238.58, 600.00],
  ["TopMetal1", 1238.58, 800.00],
  ["TopMetal1", 1238.58, 1000.00],
  ["TopMetal1", 1238.58, 1200.00],
  ["TopMetal1", 1238.58, 1400.00],
  ["TopMetal1", 1238.58, 1600.00],
  ["TopMetal1", 1238.58, 1800.00],
  ["TopMetal1", 1314.18, 200.00],
  ["TopMetal1", 1314.18, 400.00],
  ["TopMetal1", 1314.18, 600.00],
  ["TopMetal1", 1314.18, 800.00],
  ["TopMetal1", 1314.18, 1000.00],
  ["TopMetal1", 1314.18, 1200.00],
  ["TopMetal1", 1314.18, 1400.00],
  ["TopMetal1", 1314.18, 1600.00],
  ["TopMetal1", 1314.18, 1800.00],
  ["TopMetal1", 1389.78, 200.00],
  ["TopMetal1", 1389.78, 400.00],
  ["TopMetal1", 1389.78, 600.00],
  ["TopMetal1", 1389.78, 800.00],
  ["TopMetal1", 1389.78, 1000.00],
  ["TopMetal1", 1389.78, 1200.00],
  ["TopMetal1", 1389.78, 1400.00],
  ["TopMetal1", 1389.78, 1600.00],
  ["TopMetal1", 1389.78, 1800.00],
  ["TopMetal1", 1465.38, 200.00],
  ["TopMetal1", 1465.38, 400.00],
  ["TopMetal1", 1465.38, 600.00],
  ["TopMetal1", 1465.38, 800.00],
  ["TopMetal1", 1465.38, 1000.00],
  ["TopMetal1", 1465.38, 1200.00],
  ["TopMetal1", 1465.38, 1400.00],
  ["TopMetal1", 1465.38, 1600.00],
  ["TopMetal1", 1465.38, 1800.00],
  ["TopMetal1", 1540.98, 200.00],
  ["TopMetal1", 1540.98, 400.00],
  ["TopMetal1", 1540.98, 600.00],
  ["TopMetal1", 1540.98, 800.00],
  ["TopMetal1", 1540.98, 1000.00],
  ["TopMetal1", 1540.98, 1200.00],
  ["TopMetal1", 1540.98, 1400.00],
  ["TopMetal1", 1540.98, 1600.00],
  ["TopMetal1", 1540.98, 1800.00],
  ["TopMetal1", 1616.58, 200.00],
  ["TopMetal1", 1616.58, 400.00],
  ["TopMetal1", 1616.58, 600.00],
  ["TopMetal1", 1616.58, 800.00],
  ["TopMetal1", 1616.58, 1000.00],
  ["TopMetal1", 1616.58, 1200.00],
  ["TopMetal1", 1616.58, 1400.00],
  ["TopMetal1", 1616.58, 1600.00],
  ["TopMetal1", 1616.58, 1800.00],
  ["TopMetal1", 1692.18, 200.00],
  ["TopMetal1", 1692.18, 400.00],
  ["TopMetal1", 1692.18, 600.00],
  ["TopMetal1", 1692.18, 800.00],
  ["TopMetal1", 1692.18, 1000.00],
  ["TopMetal1", 1692.18, 1200.00],
  ["TopMetal1", 1692.18, 1400.00],
  ["TopMetal1", 1692.18, 1600.00],
  ["TopMetal1", 1692.18, 1800.00],
  ["TopMetal1", 1767.78, 200.00],
  ["TopMetal1", 1767.78, 400.00],
  ["TopMetal1", 1767.78, 600.00],
  ["TopMetal1", 1767.78, 800.00],
  ["TopMetal1", 1767.78, 1000.00],
  ["TopMetal1", 1767.78, 1200.00],
  ["TopMetal1", 1767.78, 1400.00],
  ["TopMetal1", 1767.78, 1600.00],
  ["TopMetal1", 1767.78, 1800.00],
  ["TopMetal1", 1843.38, 200.00],
  ["TopMetal1", 1843.38, 400.00],
  ["TopMetal1", 1843.38, 600.00],
  ["TopMetal1", 1843.38, 800.00],
  ["TopMetal1", 1843.38, 1000.00],
  ["TopMetal1", 1843.38, 1200.00],
  ["TopMetal1", 1843.38, 1400.00],
  ["TopMetal1", 1843.38, 1600.00],
  ["TopMetal1", 1843.38, 1800.00],
  ["TopMetal1", 1918.98, 200.00],
  ["TopMetal1", 1918.98, 400.00],
  ["TopMetal1", 1918.98, 600.00],
  ["TopMetal1", 1918.98, 800.00],
  ["TopMetal1", 1918.98, 1000.00],
  ["TopMetal1", 1918.98, 1200.00],
  ["TopMetal1", 1918.98, 1400.00],
  ["TopMetal1", 1918.98, 1600.00],
  ["TopMetal1", 1918.98, 1800.00],
  ["TopMetal1", 1994.58, 200.00],
  ["TopMetal1", 1994.58, 400.00],
  ["TopMetal1", 1994.58, 600.00],
  ["TopMetal1", 1994.58, 800.00],
  ["TopMetal1", 1994.58, 1000.00],
  ["TopMetal1", 1994.58, 1200.00],
  ["TopMetal1", 1994.58, 1400.00],
  ["TopMetal1", 1994.58, 1600.00],
  ["TopMetal1", 1994.58, 1800.00],
  ["TopMetal1", 2070.18, 200.00],
  ["TopMetal1", 2070.18, 400.00],
  ["TopMetal1", 2070.18, 600.00],
  ["TopMetal1", 2070.18, 800.00],
  ["TopMetal1", 2070.18, 1000.00],
  ["TopMetal1", 2070.18, 1200.00],
  ["TopMetal1", 2070.18, 1400.00],
  ["TopMetal1", 2070.18, 1600.00],
  ["TopMetal1", 2070.18, 1800.00],
  ["TopMetal1", 2145.78, 200.00],
  ["TopMetal1", 2145.78, 400.00],
  ["TopMetal1", 2145.78, 600.00],
  ["TopMetal1", 2145.78, 800.00],
  ["TopMetal1", 2145.78, 1000.00],
  ["TopMetal1", 2145.78, 1200.00],
  ["TopMetal1", 2145.78, 1400.00],
  ["TopMetal1", 2145.78, 1600.00],
  ["TopMetal1", 2145.78, 1800.00],
  ["TopMetal1", 2221.38, 200.00],
  ["TopMetal1", 2221.38, 400.00],
  ["TopMetal1", 2221.38, 600.00],
  ["TopMetal1", 2221.38, 800.00],
  ["TopMetal1", 2221.38, 1000.00],
  ["TopMetal1", 2221.38, 1200.00],
  ["TopMetal1", 2221.38, 1400.00],
  ["TopMetal1", 2221.38, 1600.00],
  ["TopMetal1", 2221.38, 1800.00],
  ["TopMetal1", 2296.98, 200.00],
  ["TopMetal1", 2296.98, 400.00],
  ["TopMetal1", 2296.98, 600.00],
  ["TopMetal1", 2296.98, 800.00],
  ["TopMetal1", 2296.98, 1000.00],
  ["TopMetal1", 2296.98, 1200.00],
  ["TopMetal1", 2296.98, 1400.00],
  ["TopMetal1", 2296.98, 1600.00],
  ["TopMetal1", 2296.98, 1800.00],
  ["TopMetal1", 2372.58, 200.00],
  ["TopMetal1", 2372.58, 400.00],
  ["TopMetal1", 2372.58, 600.00],
  ["TopMetal1", 2372.58, 800.00],
  ["TopMetal1", 2372.58, 1000.00],
  ["TopMetal1", 2372.58, 1200.00],
  ["TopMetal1", 2372.58, 1400.00],
  ["TopMetal1", 2372.58, 1600.00],
  ["TopMetal1", 2372.58, 1800.00],
  ["TopMetal1", 2448.18, 200.00],
  ["TopMetal1", 2448.18, 400.00],
  ["TopMetal1", 2448.18, 600.00],
  ["TopMetal1", 2448.18, 800.00],
  ["TopMetal1", 2448.18, 1000.00],
  ["TopMetal1", 2448.18, 1200.00],
  ["TopMetal1", 2448.18, 1400.00],
  ["TopMetal1", 2448.18, 1600.00],
  ["TopMetal1", 2448.18, 1800.00],
  ["TopMetal1", 2523.78, 200.00],
  ["TopMetal1", 2523.78, 400.00],
  ["TopMetal1", 2523.78, 600.00],
  ["TopMetal1", 2523.78, 800.00],
  ["TopMetal1", 2523.78, 1000.00],
  ["TopMetal1", 2523.78, 1200.00],
  ["TopMetal1", 2523.78, 1400.00],
  ["TopMetal1", 2523.78, 1600.00],
  ["TopMetal1", 2523.78, 1800.00],
  ["TopMetal1", 2599.38, 200.00],
  ["TopMetal1", 2599.38, 400.00],
  ["TopMetal1", 2599.38, 600.00],
  ["TopMetal1", 2599.38, 800.00],
  ["TopMetal1", 2599.38, 1000.00],
  ["TopMetal1", 2599.38, 1200.00],
  ["TopMetal1", 2599.38, 1400.00],
  ["TopMetal1", 2599.38, 1600.00],
  ["TopMetal1", 2599.38, 1800.00],
  ["TopMetal1", 2674.98, 200.00],
  ["TopMetal1", 2674.98, 400.00],
  ["TopMetal1", 2674.98, 600.00],
  ["TopMetal1", 2674.98, 800.00],
  ["TopMetal1", 2674.98, 1000.00],
  ["TopMetal1", 2674.98, 1200.00],
  ["TopMetal1", 2674.98, 1400.00],
  ["TopMetal1", 2674.98, 1600.00],
  ["TopMetal1", 2674.98, 1800.00],
  ["TopMetal1", 2750.58, 200.00],
  ["TopMetal1", 2750.58, 400.00],
  ["TopMetal1", 2750.58, 600.00],
  ["TopMetal1", 2750.58, 800.00],
  ["TopMetal1", 2750.58, 1000.00],
  ["TopMetal1", 2750.58, 1200.00],
  ["TopMetal1", 2750.58, 1400.00],
  ["TopMetal1", 2750.58, 1600.00],
  ["TopMetal1", 2750.58, 1800.00],
  ["TopMetal1", 2826.18, 200.00],
  ["TopMetal1", 2826.18, 400.00],
  ["TopMetal1", 2826.18, 600.00],
  ["TopMetal1", 2826.18, 800.00],
  ["TopMetal1", 2826.18, 1000.00],
  ["TopMetal1", 2826.18, 1200.00],
  ["TopMetal1", 2826.18, 1400.00],
  ["TopMetal1", 2826.18, 1600.00],
  ["TopMetal1", 2826.18, 1800.00],
  ["TopMetal1", 2901.78, 200.00],
  ["TopMetal1", 2901.78, 400.00],
  ["TopMetal1", 2901.78, 600.00],
  ["TopMetal1", 2901.78, 800.00],
  ["TopMetal1", 2901.78, 1000.00],
  ["TopMetal1", 2901.78, 1200.00],
  ["TopMetal1", 2901.78, 1400.00],
  ["TopMetal1", 2901.78, 1600.00],
  ["TopMetal1", 2901.78, 1800.00],
]
