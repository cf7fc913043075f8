include = "signoff/lpm_pipe.limits.toml"
design = "designs/lpm_pipe.json"
patience = 3

[files]
synth = "build/lpm_pipe/results/asap7/lpm_pipe/base/1_2_yosys.v"
odb = "build/lpm_pipe/results/asap7/lpm_pipe/eco/6_final.odb"
gds = "build/lpm_pipe/results/asap7/lpm_pipe/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lpm_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_pipe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lpm_pipe_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lpm_pipe_bist.sdc"]

# PORT BUDGETS
# Derived from the top's limits in the budgets note: lookup ports keep 610 ps
# outside, the write, BIST and reset ports come from the top's tap registers.
[[timing.port]]
name = ["key*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["nh*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["wr_valid", "wr_table*", "wr_addr*", "wr_data*", "bist_start", "rst_n"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.433]

[[timing.port]]
name = ["wr_done", "bist_done", "bist_fail*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.433]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, which opens on the low clock phase so that the next segment's first flop holds in shift"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or clock mux for test_mode to bypass; the port keeps the partition's pin list equal to the other levels'"

# TOP'S BENCH
# The power and drop checks run the top's testbench, which also holds the
# store macros.
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]
