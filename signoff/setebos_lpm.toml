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

# POWER
# 44 bumps, VDD and VSS alternating on one 50 um grid (22 each), each 20 um pad modelled as
# five points on its net's M9 strap under it, as flow/setebos_lpm/bumps.tcl writes them.
[power]
sources.VDD = [
  ["M9", 21.000, 2.455],
  ["M9", 21.000, 6.455],
  ["M9", 21.000, 10.455],
  ["M9", 21.000, 14.455],
  ["M9", 21.000, 18.455],
  ["M9", 21.000, 102.455],
  ["M9", 21.000, 106.455],
  ["M9", 21.000, 110.455],
  ["M9", 21.000, 114.455],
  ["M9", 21.000, 118.455],
  ["M9", 71.000, 52.455],
  ["M9", 71.000, 56.455],
  ["M9", 71.000, 60.455],
  ["M9", 71.000, 64.455],
  ["M9", 71.000, 68.455],
  ["M9", 71.000, 152.455],
  ["M9", 71.000, 156.455],
  ["M9", 71.000, 160.455],
  ["M9", 71.000, 164.455],
  ["M9", 71.000, 168.455],
  ["M9", 121.000, 2.455],
  ["M9", 121.000, 6.455],
  ["M9", 121.000, 10.455],
  ["M9", 121.000, 14.455],
  ["M9", 121.000, 18.455],
  ["M9", 121.000, 102.455],
  ["M9", 121.000, 106.455],
  ["M9", 121.000, 110.455],
  ["M9", 121.000, 114.455],
  ["M9", 121.000, 118.455],
  ["M9", 171.000, 52.455],
  ["M9", 171.000, 56.455],
  ["M9", 171.000, 60.455],
  ["M9", 171.000, 64.455],
  ["M9", 171.000, 68.455],
  ["M9", 171.000, 152.455],
  ["M9", 171.000, 156.455],
  ["M9", 171.000, 160.455],
  ["M9", 171.000, 164.455],
  ["M9", 171.000, 168.455],
  ["M9", 221.000, 2.455],
  ["M9", 221.000, 6.455],
  ["M9", 221.000, 10.455],
  ["M9", 221.000, 14.455],
  ["M9", 221.000, 18.455],
  ["M9", 221.000, 102.455],
  ["M9", 221.000, 106.455],
  ["M9", 221.000, 110.455],
  ["M9", 221.000, 114.455],
  ["M9", 221.000, 118.455],
  ["M9", 271.000, 52.455],
  ["M9", 271.000, 56.455],
  ["M9", 271.000, 60.455],
  ["M9", 271.000, 64.455],
  ["M9", 271.000, 68.455],
  ["M9", 271.000, 152.455],
  ["M9", 271.000, 156.455],
  ["M9", 271.000, 160.455],
  ["M9", 271.000, 164.455],
  ["M9", 271.000, 168.455],
  ["M9", 321.000, 2.455],
  ["M9", 321.000, 6.455],
  ["M9", 321.000, 10.455],
  ["M9", 321.000, 14.455],
  ["M9", 321.000, 18.455],
  ["M9", 321.000, 102.455],
  ["M9", 321.000, 106.455],
  ["M9", 321.000, 110.455],
  ["M9", 321.000, 114.455],
  ["M9", 321.000, 118.455],
  ["M9", 371.000, 52.455],
  ["M9", 371.000, 56.455],
  ["M9", 371.000, 60.455],
  ["M9", 371.000, 64.455],
  ["M9", 371.000, 68.455],
  ["M9", 371.000, 152.455],
  ["M9", 371.000, 156.455],
  ["M9", 371.000, 160.455],
  ["M9", 371.000, 164.455],
  ["M9", 371.000, 168.455],
  ["M9", 421.000, 2.455],
  ["M9", 421.000, 6.455],
  ["M9", 421.000, 10.455],
  ["M9", 421.000, 14.455],
  ["M9", 421.000, 18.455],
  ["M9", 421.000, 102.455],
  ["M9", 421.000, 106.455],
  ["M9", 421.000, 110.455],
  ["M9", 421.000, 114.455],
  ["M9", 421.000, 118.455],
  ["M9", 471.000, 52.455],
  ["M9", 471.000, 56.455],
  ["M9", 471.000, 60.455],
  ["M9", 471.000, 64.455],
  ["M9", 471.000, 68.455],
  ["M9", 471.000, 152.455],
  ["M9", 471.000, 156.455],
  ["M9", 471.000, 160.455],
  ["M9", 471.000, 164.455],
  ["M9", 471.000, 168.455],
  ["M9", 521.000, 2.455],
  ["M9", 521.000, 6.455],
  ["M9", 521.000, 10.455],
  ["M9", 521.000, 14.455],
  ["M9", 521.000, 18.455],
  ["M9", 521.000, 102.455],
  ["M9", 521.000, 106.455],
  ["M9", 521.000, 110.455],
  ["M9", 521.000, 114.455],
  ["M9", 521.000, 118.455],
]
sources.VSS = [
  ["M9", 29.000, 52.455],
  ["M9", 29.000, 56.455],
  ["M9", 29.000, 60.455],
  ["M9", 29.000, 64.455],
  ["M9", 29.000, 68.455],
  ["M9", 29.000, 152.455],
  ["M9", 29.000, 156.455],
  ["M9", 29.000, 160.455],
  ["M9", 29.000, 164.455],
  ["M9", 29.000, 168.455],
  ["M9", 79.000, 2.455],
  ["M9", 79.000, 6.455],
  ["M9", 79.000, 10.455],
  ["M9", 79.000, 14.455],
  ["M9", 79.000, 18.455],
  ["M9", 79.000, 102.455],
  ["M9", 79.000, 106.455],
  ["M9", 79.000, 110.455],
  ["M9", 79.000, 114.455],
  ["M9", 79.000, 118.455],
  ["M9", 129.000, 52.455],
  ["M9", 129.000, 56.455],
  ["M9", 129.000, 60.455],
  ["M9", 129.000, 64.455],
  ["M9", 129.000, 68.455],
  ["M9", 129.000, 152.455],
  ["M9", 129.000, 156.455],
  ["M9", 129.000, 160.455],
  ["M9", 129.000, 164.455],
  ["M9", 129.000, 168.455],
  ["M9", 179.000, 2.455],
  ["M9", 179.000, 6.455],
  ["M9", 179.000, 10.455],
  ["M9", 179.000, 14.455],
  ["M9", 179.000, 18.455],
  ["M9", 179.000, 102.455],
  ["M9", 179.000, 106.455],
  ["M9", 179.000, 110.455],
  ["M9", 179.000, 114.455],
  ["M9", 179.000, 118.455],
  ["M9", 229.000, 52.455],
  ["M9", 229.000, 56.455],
  ["M9", 229.000, 60.455],
  ["M9", 229.000, 64.455],
  ["M9", 229.000, 68.455],
  ["M9", 229.000, 152.455],
  ["M9", 229.000, 156.455],
  ["M9", 229.000, 160.455],
  ["M9", 229.000, 164.455],
  ["M9", 229.000, 168.455],
  ["M9", 279.000, 2.455],
  ["M9", 279.000, 6.455],
  ["M9", 279.000, 10.455],
  ["M9", 279.000, 14.455],
  ["M9", 279.000, 18.455],
  ["M9", 279.000, 102.455],
  ["M9", 279.000, 106.455],
  ["M9", 279.000, 110.455],
  ["M9", 279.000, 114.455],
  ["M9", 279.000, 118.455],
  ["M9", 329.000, 52.455],
  ["M9", 329.000, 56.455],
  ["M9", 329.000, 60.455],
  ["M9", 329.000, 64.455],
  ["M9", 329.000, 68.455],
  ["M9", 329.000, 152.455],
  ["M9", 329.000, 156.455],
  ["M9", 329.000, 160.455],
  ["M9", 329.000, 164.455],
  ["M9", 329.000, 168.455],
  ["M9", 379.000, 2.455],
  ["M9", 379.000, 6.455],
  ["M9", 379.000, 10.455],
  ["M9", 379.000, 14.455],
  ["M9", 379.000, 18.455],
  ["M9", 379.000, 102.455],
  ["M9", 379.000, 106.455],
  ["M9", 379.000, 110.455],
  ["M9", 379.000, 114.455],
  ["M9", 379.000, 118.455],
  ["M9", 429.000, 52.455],
  ["M9", 429.000, 56.455],
  ["M9", 429.000, 60.455],
  ["M9", 429.000, 64.455],
  ["M9", 429.000, 68.455],
  ["M9", 429.000, 152.455],
  ["M9", 429.000, 156.455],
  ["M9", 429.000, 160.455],
  ["M9", 429.000, 164.455],
  ["M9", 429.000, 168.455],
  ["M9", 479.000, 2.455],
  ["M9", 479.000, 6.455],
  ["M9", 479.000, 10.455],
  ["M9", 479.000, 14.455],
  ["M9", 479.000, 18.455],
  ["M9", 479.000, 102.455],
  ["M9", 479.000, 106.455],
  ["M9", 479.000, 110.455],
  ["M9", 479.000, 114.455],
  ["M9", 479.000, 118.455],
  ["M9", 529.000, 52.455],
  ["M9", 529.000, 56.455],
  ["M9", 529.000, 60.455],
  ["M9", 529.000, 64.455],
  ["M9", 529.000, 68.455],
  ["M9", 529.000, 152.455],
  ["M9", 529.000, 156.455],
  ["M9", 529.000, 160.455],
  ["M9", 529.000, 164.455],
  ["M9", 529.000, 168.455],
]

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
gds = "build/lpm_pipe/results/asap7/lpm_pipe/eco/6_final.gds"
lib = { slow = "build/lpm_pipe/views/lpm_pipe_SS.lib", typical = "build/lpm_pipe/views/lpm_pipe_TT.lib", fast = "build/lpm_pipe/views/lpm_pipe_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_fabric_*", "scan_lockup_core_*"]
reason = "lockup latches of the scan chains, where a top segment passes from the fabric to the core domain and before it leaves the top"

# AHB-LITE INPUTS THAT THE SLAVE DOES NOT READ
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_htrans[0]"]
reason = "the interface note's AHB-Lite port: only address bits 11:0 select a register, bursts are served as single transfers and HPROT is ignored, and HTRANS[1] alone tells an active transfer (NONSEQ or SEQ) from IDLE or BUSY"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.write_gray", "u_cmd_fifo.read_gray", "u_cmd_fifo.read_bin[4]", "u_core_link.core_ready", "u_core_link.core_bist", "u_core_link.result_request", "u_core_link.store_ack", "u_ahb_slave.result_ack", "u_ahb_slave.store_request", "u_tap.bist_enable", "u_bist_ctrl.status_done"]
reason = "the update queue's Gray pointers (synthesis merged the top bit of the read pointer with its binary count), the core's status levels, the request and acknowledge toggles of result and store reads, the BIST enable and the BIST done bit, each through an lpm_sync"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_core_n", "rst_fabric_n"]
reason = "each reset pin has its own reset synchronizer in the core and the fabric domain, in u_reset_ctrl"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.g_row[*].entry"]
reason = "update queue words, read by the core only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.store_request_index"]
reason = "the store read index, held from the request toggle until its acknowledge, and taken in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.store_route", "u_core_link.store_link"]
reason = "store read data, held in the core from the acknowledge toggle onwards, and taken on the fabric side on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.result_code_held"]
reason = "the command result code, held in the core from the result toggle onwards, and taken on the fabric side on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.u_march.fail", "u_broadcast.g_pipe[*].tap_bist_fail"]
reason = "BIST fail bits, stable from done onwards, and captured into the TAP's data register only when the synchronized done bit is set"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP and its registers asynchronously, as the specification requires so that the TAP is in Test-Logic-Reset with tck stopped; IEEE 1149.1 holds tms high while trst_n rises, so the controller stays in Test-Logic-Reset across the release"

[[crossing]]
scheme = "static"
modes = ["bist"]
from = ["u_core_link.core_ready", "u_core_link.core_bist"]
reason = "in BIST mode the BIST select is held at 1, so core_ready is 0 and core_bist is 1"
