# Port partition sign-off
include = ["signoff/kamenz_port.limits.toml", "signoff/kamenz_port.ir_sources.toml"]
design = "designs/kamenz_port.json"

[files]
synth = "build/kamenz_port/synth.v"
odb = "build/kamenz_port/final.odb"
gds = "build/kamenz_port/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kamenz_port/func.sdc"]
vars = { hold_test_pins = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/kamenz_port/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kamenz_port/capture.sdc"]

# Queue SRAM, one per way
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Completion banks, for the top's bench only
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

# Port budgets, one set for all four placements
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.80]

[[timing.port]]
name = ["queues_empty", "credits_loaded", "cpl_*"]
modes = ["func"]
output_ns = [0.0, 0.80]

[[timing.port]]
name = ["ll_req_*"]
modes = ["func"]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["ll_crd_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["ll_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["ring_in_*", "port_id*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_pct = [0.0, 33.0]
output_pct = [0.0, 33.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched by an odb script after synthesis"

# Commit handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_commit.request_reg"]
reason = "commit request from the ring node into the core, through u_config.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_commit.ack_reg", "u_config.u_commit.loaded_reg"]
reason = "commit acknowledge and loaded flag back to the ring node, through u_ring.u_handshake_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_ring*u_status_sync*"]
reason = "sticky error bits and credits loaded for the STATUS register, static between reads"

[[crossing]]
scheme = "qualified"
from = ["u_ring*maximum*", "u_ring*minimum*", "u_ring*credits*", "u_ring*throttle*"]
reason = "working registers are held while the request is high, and the core copies them only at the copy pulse from the synchronized request"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so the reset pins act as synchronous inputs timed by the test SDC"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own kamenz_reset_sync"

# Structure
[[allow]]
what = "constant_output"
names = ["ll_req_data[55]"]
reason = "bit 2 of the request's way field is always 0 with WAYS = 4, and the field keeps three bits so that the link layer's format does not change with WAYS"
