# Top level sign-off
include = ["signoff/kamenz_sched.limits.toml", "signoff/kamenz_sched.ir_sources.toml"]
design = "designs/kamenz_sched.json"

# Give every tool four times its usual time, since the top holds about 80,000 cells and four partitions
patience = 4

[files]
synth = "build/kamenz_sched/synth.v"
odb = "build/kamenz_sched/final.odb"
gds = "build/kamenz_sched/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kamenz_sched/func.sdc"]
vars = { hold_test_pins = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/kamenz_sched/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kamenz_sched/capture.sdc"]

# Memories
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Hardened port partition, four placements
[[macro]]
name = "kamenz_port"
lef = "build/kamenz_port/views/kamenz_port.lef"
gds = "build/kamenz_port/final.gds"
lib = { slow = "build/kamenz_port/views/kamenz_port_SS.lib", typical = "build/kamenz_port/views/kamenz_port_TT.lib", fast = "build/kamenz_port/views/kamenz_port_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched by an odb script after synthesis"

# Commit handshake of node 0
[[crossing]]
scheme = "synchroniser"
from = ["u_map_node*u_commit_ring*request*"]
reason = "map commit request from the ring node into the core, through u_map_node.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_map_node*u_status_sync*"]
reason = "acknowledge, loaded flag and staging overflow back to the ring node for the handshake and the STATUS register"

[[crossing]]
scheme = "qualified"
from = ["u_map_node.field_value*"]
to = ["u_map_node.map_inverted*"]
reason = "working map registers are held while the request is high, and the core copies them only at the copy pulse from the synchronized request"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so the reset pins act as synchronous inputs timed by the test SDC"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_port*.rst_n", "u_port*.ring_rst_n"]
modes = ["func"]
reason = "each partition takes both raw resets at its pins and synchronizes each in its own kamenz_reset_sync, whose structure the partition's own crossings check judges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own kamenz_reset_sync"

# Structure
[[allow]]
what = "unread_input"
names = ["ha_req*_data[57]", "ha_req*_data[58]", "ha_req*_data[59]", "ha_req*_data[60]", "ha_req*_data[61]", "ha_req*_data[62]", "ha_req*_data[63]", "ha_req*_data[64]", "ha_req*_data[65]", "ha_req*_data[66]", "ha_req*_data[67]", "ha_req*_data[68]", "ha_req*_data[69]", "ha_req*_data[70]", "ha_req*_data[71]", "ha_req*_data[72]", "ha_req*_data[73]", "ha_req*_data[74]", "ha_req*_data[75]", "ha_req*_data[76]", "ha_req*_data[77]", "ha_req*_data[78]", "ha_req*_data[79]", "ha_req*_data[80]", "ha_req*_data[81]", "ha_req*_data[82]", "ha_req*_data[83]", "ha_req*_data[84]", "ha_req*_data[85]", "ha_req*_data[86]", "ha_req*_data[87]", "ha_req*_data[88]", "ha_req*_data[89]", "ha_req*_data[90]", "ha_req*_data[91]", "ha_req*_data[92]", "ha_req*_data[93]", "ha_req*_data[94]", "ha_req*_data[95]"]
reason = "reserved request bits, which the home agent may drive and the block ignores"

[[allow]]
what = "constant_output"
names = ["ha_cpl_data[525]", "ha_cpl_data[526]", "ha_cpl_data[527]", "ha_cpl_data[528]", "ha_cpl_data[529]"]
reason = "reserved completion bits are driven 0"
