include = "signoff/lpm_pipe.limits.toml"
design = "designs/lpm_pipe.json"
patience = 3

[files]
synth = "build/lpm_pipe/results/asap7/lpm_pipe/base/1_2_yosys.v"
odb = "build/lpm_pipe/results/asap7/lpm_pipe/base/6_final.odb"
gds = "build/lpm_pipe/results/asap7/lpm_pipe/base/6_final.gds"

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
