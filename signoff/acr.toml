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
from = ["rst_core_n", "rst_smp_n", "rst_ring_n"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchronizer in every domain that it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.write_pointer_gray", "u_ingest.write_pointer[3]", "u_ingest.writing", "u_ingest.write_cleared", "u_ingest.read_running"]
reason = "sample FIFO: Gray write pointer, the write side's start and clear state, and the read side's running flag, each through acr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_port.request_toggle", "u_ring_port.response_toggle"]
reason = "register ring handshake: request and response toggles through acr_sync"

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
