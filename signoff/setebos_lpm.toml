include = "signoff/setebos_lpm.limits.toml"
design = "designs/setebos_lpm.json"
patience = 4

[files]
synth = "build/setebos_lpm/results/asap7/setebos_lpm/base/1_2_yosys.v"
odb = "build/setebos_lpm/results/asap7/setebos_lpm/base/6_final.odb"
gds = "build/setebos_lpm/results/asap7/setebos_lpm/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/setebos_lpm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/setebos_lpm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/setebos_lpm_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/setebos_lpm_bist.sdc"]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "lpm_pipe"
lef = "build/lpm_pipe/views/lpm_pipe.lef"
gds = "build/lpm_pipe/results/asap7/lpm_pipe/base/6_final.gds"
lib = { slow = "build/lpm_pipe/views/lpm_pipe_SS.lib", fast = "build/lpm_pipe/views/lpm_pipe_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_out is tied low in the RTL"
