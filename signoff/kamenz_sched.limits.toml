# kamenz_sched: the specification's limits for the top level
kind = "block"
kit = "asap7"
# Planned size, twice the top's own estimate: about 54,000 logic cells at RTL freeze, where the first estimate was 18,000
cells = 108000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 6.0 }

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# Home agent, a far mesh stop on the north edge
[[timing.port]]
name = ["ha_*"]
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.60]

# Link layers of ports 0 to 3 on the south edge
[[timing.port]]
name = ["ll*_req_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["ll*_crd_*"]
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["ll*_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# Register ring, in on the west edge and out on the east edge
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# Scan ports in functional mode, and every port in the test modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the top-level testbench
[[goal]]
figure = "bench_lines_per_kcycle"
min = 990

[[goal]]
figure = "bench_min_issue_per_kcycle"
min = 990

[[goal]]
figure = "bench_max_req_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_line_latency_cycles"
max = 7

# Outline at the end of the first full pass: 428.814 x 305.100 um
[[goal]]
figure = "die_area_um2"
max = 130832
