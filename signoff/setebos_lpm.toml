include = "signoff/setebos_lpm.limits.toml"
design = "designs/setebos_lpm.json"
patience = 4

[files]
synth = "build/setebos_lpm/results/asap7/setebos_lpm/base/1_2_yosys.v"
odb = "build/setebos_lpm/results/asap7/setebos_lpm/eco/6_final.odb"
gds = "build/setebos_lpm/results/asap7/setebos_lpm/eco/6_final.gds"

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
# five points on each of the three M9 straps of its net under it, as flow/setebos_lpm/bumps.tcl
# writes them.
[power]
sources.VDD = [
  ["M9", 17.250, 2.455],
  ["M9", 17.250, 6.455],
  ["M9", 17.250, 10.455],
  ["M9", 17.250, 14.455],
  ["M9", 17.250, 18.455],
  ["M9", 23.500, 2.455],
  ["M9", 23.500, 6.455],
  ["M9", 23.500, 10.455],
  ["M9", 23.500, 14.455],
  ["M9", 23.500, 18.455],
  ["M9", 29.750, 2.455],
  ["M9", 29.750, 6.455],
  ["M9", 29.750, 10.455],
  ["M9", 29.750, 14.455],
  ["M9", 29.750, 18.455],
  ["M9", 17.250, 102.455],
  ["M9", 17.250, 106.455],
  ["M9", 17.250, 110.455],
  ["M9", 17.250, 114.455],
  ["M9", 17.250, 118.455],
  ["M9", 23.500, 102.455],
  ["M9", 23.500, 106.455],
  ["M9", 23.500, 110.455],
  ["M9", 23.500, 114.455],
  ["M9", 23.500, 118.455],
  ["M9", 29.750, 102.455],
  ["M9", 29.750, 106.455],
  ["M9", 29.750, 110.455],
  ["M9", 29.750, 114.455],
  ["M9", 29.750, 118.455],
  ["M9", 67.250, 52.455],
  ["M9", 67.250, 56.455],
  ["M9", 67.250, 60.455],
  ["M9", 67.250, 64.455],
  ["M9", 67.250, 68.455],
  ["M9", 73.500, 52.455],
  ["M9", 73.500, 56.455],
  ["M9", 73.500, 60.455],
  ["M9", 73.500, 64.455],
  ["M9", 73.500, 68.455],
  ["M9", 79.750, 52.455],
  ["M9", 79.750, 56.455],
  ["M9", 79.750, 60.455],
  ["M9", 79.750, 64.455],
  ["M9", 79.750, 68.455],
  ["M9", 67.250, 152.455],
  ["M9", 67.250, 156.455],
  ["M9", 67.250, 160.455],
  ["M9", 67.250, 164.455],
  ["M9", 67.250, 168.455],
  ["M9", 73.500, 152.455],
  ["M9", 73.500, 156.455],
  ["M9", 73.500, 160.455],
  ["M9", 73.500, 164.455],
  ["M9", 73.500, 168.455],
  ["M9", 79.750, 152.455],
  ["M9", 79.750, 156.455],
  ["M9", 79.750, 160.455],
  ["M9", 79.750, 164.455],
  ["M9", 79.750, 168.455],
  ["M9", 117.250, 2.455],
  ["M9", 117.250, 6.455],
  ["M9", 117.250, 10.455],
  ["M9", 117.250, 14.455],
  ["M9", 117.250, 18.455],
  ["M9", 123.500, 2.455],
  ["M9", 123.500, 6.455],
  ["M9", 123.500, 10.455],
  ["M9", 123.500, 14.455],
  ["M9", 123.500, 18.455],
  ["M9", 129.750, 2.455],
  ["M9", 129.750, 6.455],
  ["M9", 129.750, 10.455],
  ["M9", 129.750, 14.455],
  ["M9", 129.750, 18.455],
  ["M9", 117.250, 102.455],
  ["M9", 117.250, 106.455],
  ["M9", 117.250, 110.455],
  ["M9", 117.250, 114.455],
  ["M9", 117.250, 118.455],
  ["M9", 123.500, 102.455],
  ["M9", 123.500, 106.455],
  ["M9", 123.500, 110.455],
  ["M9", 123.500, 114.455],
  ["M9", 123.500, 118.455],
  ["M9", 129.750, 102.455],
  ["M9", 129.750, 106.455],
  ["M9", 129.750, 110.455],
  ["M9", 129.750, 114.455],
  ["M9", 129.750, 118.455],
  ["M9", 167.250, 52.455],
  ["M9", 167.250, 56.455],
  ["M9", 167.250, 60.455],
  ["M9", 167.250, 64.455],
  ["M9", 167.250, 68.455],
  ["M9", 173.500, 52.455],
  ["M9", 173.500, 56.455],
  ["M9", 173.500, 60.455],
  ["M9", 173.500, 64.455],
  ["M9", 173.500, 68.455],
  ["M9", 179.750, 52.455],
  ["M9", 179.750, 56.455],
  ["M9", 179.750, 60.455],
  ["M9", 179.750, 64.455],
  ["M9", 179.750, 68.455],
  ["M9", 167.250, 152.455],
  ["M9", 167.250, 156.455],
  ["M9", 167.250, 160.455],
  ["M9", 167.250, 164.455],
  ["M9", 167.250, 168.455],
  ["M9", 173.500, 152.455],
  ["M9", 173.500, 156.455],
  ["M9", 173.500, 160.455],
  ["M9", 173.500, 164.455],
  ["M9", 173.500, 168.455],
  ["M9", 179.750, 152.455],
  ["M9", 179.750, 156.455],
  ["M9", 179.750, 160.455],
  ["M9", 179.750, 164.455],
  ["M9", 179.750, 168.455],
  ["M9", 217.250, 2.455],
  ["M9", 217.250, 6.455],
  ["M9", 217.250, 10.455],
  ["M9", 217.250, 14.455],
  ["M9", 217.250, 18.455],
  ["M9", 223.500, 2.455],
  ["M9", 223.500, 6.455],
  ["M9", 223.500, 10.455],
  ["M9", 223.500, 14.455],
  ["M9", 223.500, 18.455],
  ["M9", 229.750, 2.455],
  ["M9", 229.750, 6.455],
  ["M9", 229.750, 10.455],
  ["M9", 229.750, 14.455],
  ["M9", 229.750, 18.455],
  ["M9", 217.250, 102.455],
  ["M9", 217.250, 106.455],
  ["M9", 217.250, 110.455],
  ["M9", 217.250, 114.455],
  ["M9", 217.250, 118.455],
  ["M9", 223.500, 102.455],
  ["M9", 223.500, 106.455],
  ["M9", 223.500, 110.455],
  ["M9", 223.500, 114.455],
  ["M9", 223.500, 118.455],
  ["M9", 229.750, 102.455],
  ["M9", 229.750, 106.455],
  ["M9", 229.750, 110.455],
  ["M9", 229.750, 114.455],
  ["M9", 229.750, 118.455],
  ["M9", 267.250, 52.455],
  ["M9", 267.250, 56.455],
  ["M9", 267.250, 60.455],
  ["M9", 267.250, 64.455],
  ["M9", 267.250, 68.455],
  ["M9", 273.500, 52.455],
  ["M9", 273.500, 56.455],
  ["M9", 273.500, 60.455],
  ["M9", 273.500, 64.455],
  ["M9", 273.500, 68.455],
  ["M9", 279.750, 52.455],
  ["M9", 279.750, 56.455],
  ["M9", 279.750, 60.455],
  ["M9", 279.750, 64.455],
  ["M9", 279.750, 68.455],
  ["M9", 267.250, 152.455],
  ["M9", 267.250, 156.455],
  ["M9", 267.250, 160.455],
  ["M9", 267.250, 164.455],
  ["M9", 267.250, 168.455],
  ["M9", 273.500, 152.455],
  ["M9", 273.500, 156.455],
  ["M9", 273.500, 160.455],
  ["M9", 273.500, 164.455],
  ["M9", 273.500, 168.455],
  ["M9", 279.750, 152.455],
  ["M9", 279.750, 156.455],
  ["M9", 279.750, 160.455],
  ["M9", 279.750, 164.455],
  ["M9", 279.750, 168.455],
  ["M9", 317.250, 2.455],
  ["M9", 317.250, 6.455],
  ["M9", 317.250, 10.455],
  ["M9", 317.250, 14.455],
  ["M9", 317.250, 18.455],
  ["M9", 323.500, 2.455],
  ["M9", 323.500, 6.455],
  ["M9", 323.500, 10.455],
  ["M9", 323.500, 14.455],
  ["M9", 323.500, 18.455],
  ["M9", 329.750, 2.455],
  ["M9", 329.750, 6.455],
  ["M9", 329.750, 10.455],
  ["M9", 329.750, 14.455],
  ["M9", 329.750, 18.455],
  ["M9", 317.250, 102.455],
  ["M9", 317.250, 106.455],
  ["M9", 317.250, 110.455],
  ["M9", 317.250, 114.455],
  ["M9", 317.250, 118.455],
  ["M9", 323.500, 102.455],
  ["M9", 323.500, 106.455],
  ["M9", 323.500, 110.455],
  ["M9", 323.500, 114.455],
  ["M9", 323.500, 118.455],
  ["M9", 329.750, 102.455],
  ["M9", 329.750, 106.455],
  ["M9", 329.750, 110.455],
  ["M9", 329.750, 114.455],
  ["M9", 329.750, 118.455],
  ["M9", 367.250, 52.455],
  ["M9", 367.250, 56.455],
  ["M9", 367.250, 60.455],
  ["M9", 367.250, 64.455],
  ["M9", 367.250, 68.455],
  ["M9", 373.500, 52.455],
  ["M9", 373.500, 56.455],
  ["M9", 373.500, 60.455],
  ["M9", 373.500, 64.455],
  ["M9", 373.500, 68.455],
  ["M9", 379.750, 52.455],
  ["M9", 379.750, 56.455],
  ["M9", 379.750, 60.455],
  ["M9", 379.750, 64.455],
  ["M9", 379.750, 68.455],
  ["M9", 367.250, 152.455],
  ["M9", 367.250, 156.455],
  ["M9", 367.250, 160.455],
  ["M9", 367.250, 164.455],
  ["M9", 367.250, 168.455],
  ["M9", 373.500, 152.455],
  ["M9", 373.500, 156.455],
  ["M9", 373.500, 160.455],
  ["M9", 373.500, 164.455],
  ["M9", 373.500, 168.455],
  ["M9", 379.750, 152.455],
  ["M9", 379.750, 156.455],
  ["M9", 379.750, 160.455],
  ["M9", 379.750, 164.455],
  ["M9", 379.750, 168.455],
  ["M9", 417.250, 2.455],
  ["M9", 417.250, 6.455],
  ["M9", 417.250, 10.455],
  ["M9", 417.250, 14.455],
  ["M9", 417.250, 18.455],
  ["M9", 423.500, 2.455],
  ["M9", 423.500, 6.455],
  ["M9", 423.500, 10.455],
  ["M9", 423.500, 14.455],
  ["M9", 423.500, 18.455],
  ["M9", 429.750, 2.455],
  ["M9", 429.750, 6.455],
  ["M9", 429.750, 10.455],
  ["M9", 429.750, 14.455],
  ["M9", 429.750, 18.455],
  ["M9", 417.250, 102.455],
  ["M9", 417.250, 106.455],
  ["M9", 417.250, 110.455],
  ["M9", 417.250, 114.455],
  ["M9", 417.250, 118.455],
  ["M9", 423.500, 102.455],
  ["M9", 423.500, 106.455],
  ["M9", 423.500, 110.455],
  ["M9", 423.500, 114.455],
  ["M9", 423.500, 118.455],
  ["M9", 429.750, 102.455],
  ["M9", 429.750, 106.455],
  ["M9", 429.750, 110.455],
  ["M9", 429.750, 114.455],
  ["M9", 429.750, 118.455],
  ["M9", 467.250, 52.455],
  ["M9", 467.250, 56.455],
  ["M9", 467.250, 60.455],
  ["M9", 467.250, 64.455],
  ["M9", 467.250, 68.455],
  ["M9", 473.500, 52.455],
  ["M9", 473.500, 56.455],
  ["M9", 473.500, 60.455],
  ["M9", 473.500, 64.455],
  ["M9", 473.500, 68.455],
  ["M9", 479.750, 52.455],
  ["M9", 479.750, 56.455],
  ["M9", 479.750, 60.455],
  ["M9", 479.750, 64.455],
  ["M9", 479.750, 68.455],
  ["M9", 467.250, 152.455],
  ["M9", 467.250, 156.455],
  ["M9", 467.250, 160.455],
  ["M9", 467.250, 164.455],
  ["M9", 467.250, 168.455],
  ["M9", 473.500, 152.455],
  ["M9", 473.500, 156.455],
  ["M9", 473.500, 160.455],
  ["M9", 473.500, 164.455],
  ["M9", 473.500, 168.455],
  ["M9", 479.750, 152.455],
  ["M9", 479.750, 156.455],
  ["M9", 479.750, 160.455],
  ["M9", 479.750, 164.455],
  ["M9", 479.750, 168.455],
  ["M9", 517.250, 2.455],
  ["M9", 517.250, 6.455],
  ["M9", 517.250, 10.455],
  ["M9", 517.250, 14.455],
  ["M9", 517.250, 18.455],
  ["M9", 523.500, 2.455],
  ["M9", 523.500, 6.455],
  ["M9", 523.500, 10.455],
  ["M9", 523.500, 14.455],
  ["M9", 523.500, 18.455],
  ["M9", 529.750, 2.455],
  ["M9", 529.750, 6.455],
  ["M9", 529.750, 10.455],
  ["M9", 529.750, 14.455],
  ["M9", 529.750, 18.455],
  ["M9", 517.250, 102.455],
  ["M9", 517.250, 106.455],
  ["M9", 517.250, 110.455],
  ["M9", 517.250, 114.455],
  ["M9", 517.250, 118.455],
  ["M9", 523.500, 102.455],
  ["M9", 523.500, 106.455],
  ["M9", 523.500, 110.455],
  ["M9", 523.500, 114.455],
  ["M9", 523.500, 118.455],
  ["M9", 529.750, 102.455],
  ["M9", 529.750, 106.455],
  ["M9", 529.750, 110.455],
  ["M9", 529.750, 114.455],
  ["M9", 529.750, 118.455],
]
sources.VSS = [
  ["M9", 20.250, 52.455],
  ["M9", 20.250, 56.455],
  ["M9", 20.250, 60.455],
  ["M9", 20.250, 64.455],
  ["M9", 20.250, 68.455],
  ["M9", 26.500, 52.455],
  ["M9", 26.500, 56.455],
  ["M9", 26.500, 60.455],
  ["M9", 26.500, 64.455],
  ["M9", 26.500, 68.455],
  ["M9", 32.750, 52.455],
  ["M9", 32.750, 56.455],
  ["M9", 32.750, 60.455],
  ["M9", 32.750, 64.455],
  ["M9", 32.750, 68.455],
  ["M9", 20.250, 152.455],
  ["M9", 20.250, 156.455],
  ["M9", 20.250, 160.455],
  ["M9", 20.250, 164.455],
  ["M9", 20.250, 168.455],
  ["M9", 26.500, 152.455],
  ["M9", 26.500, 156.455],
  ["M9", 26.500, 160.455],
  ["M9", 26.500, 164.455],
  ["M9", 26.500, 168.455],
  ["M9", 32.750, 152.455],
  ["M9", 32.750, 156.455],
  ["M9", 32.750, 160.455],
  ["M9", 32.750, 164.455],
  ["M9", 32.750, 168.455],
  ["M9", 70.250, 2.455],
  ["M9", 70.250, 6.455],
  ["M9", 70.250, 10.455],
  ["M9", 70.250, 14.455],
  ["M9", 70.250, 18.455],
  ["M9", 76.500, 2.455],
  ["M9", 76.500, 6.455],
  ["M9", 76.500, 10.455],
  ["M9", 76.500, 14.455],
  ["M9", 76.500, 18.455],
  ["M9", 82.750, 2.455],
  ["M9", 82.750, 6.455],
  ["M9", 82.750, 10.455],
  ["M9", 82.750, 14.455],
  ["M9", 82.750, 18.455],
  ["M9", 70.250, 102.455],
  ["M9", 70.250, 106.455],
  ["M9", 70.250, 110.455],
  ["M9", 70.250, 114.455],
  ["M9", 70.250, 118.455],
  ["M9", 76.500, 102.455],
  ["M9", 76.500, 106.455],
  ["M9", 76.500, 110.455],
  ["M9", 76.500, 114.455],
  ["M9", 76.500, 118.455],
  ["M9", 82.750, 102.455],
  ["M9", 82.750, 106.455],
  ["M9", 82.750, 110.455],
  ["M9", 82.750, 114.455],
  ["M9", 82.750, 118.455],
  ["M9", 120.250, 52.455],
  ["M9", 120.250, 56.455],
  ["M9", 120.250, 60.455],
  ["M9", 120.250, 64.455],
  ["M9", 120.250, 68.455],
  ["M9", 126.500, 52.455],
  ["M9", 126.500, 56.455],
  ["M9", 126.500, 60.455],
  ["M9", 126.500, 64.455],
  ["M9", 126.500, 68.455],
  ["M9", 132.750, 52.455],
  ["M9", 132.750, 56.455],
  ["M9", 132.750, 60.455],
  ["M9", 132.750, 64.455],
  ["M9", 132.750, 68.455],
  ["M9", 120.250, 152.455],
  ["M9", 120.250, 156.455],
  ["M9", 120.250, 160.455],
  ["M9", 120.250, 164.455],
  ["M9", 120.250, 168.455],
  ["M9", 126.500, 152.455],
  ["M9", 126.500, 156.455],
  ["M9", 126.500, 160.455],
  ["M9", 126.500, 164.455],
  ["M9", 126.500, 168.455],
  ["M9", 132.750, 152.455],
  ["M9", 132.750, 156.455],
  ["M9", 132.750, 160.455],
  ["M9", 132.750, 164.455],
  ["M9", 132.750, 168.455],
  ["M9", 170.250, 2.455],
  ["M9", 170.250, 6.455],
  ["M9", 170.250, 10.455],
  ["M9", 170.250, 14.455],
  ["M9", 170.250, 18.455],
  ["M9", 176.500, 2.455],
  ["M9", 176.500, 6.455],
  ["M9", 176.500, 10.455],
  ["M9", 176.500, 14.455],
  ["M9", 176.500, 18.455],
  ["M9", 182.750, 2.455],
  ["M9", 182.750, 6.455],
  ["M9", 182.750, 10.455],
  ["M9", 182.750, 14.455],
  ["M9", 182.750, 18.455],
  ["M9", 170.250, 102.455],
  ["M9", 170.250, 106.455],
  ["M9", 170.250, 110.455],
  ["M9", 170.250, 114.455],
  ["M9", 170.250, 118.455],
  ["M9", 176.500, 102.455],
  ["M9", 176.500, 106.455],
  ["M9", 176.500, 110.455],
  ["M9", 176.500, 114.455],
  ["M9", 176.500, 118.455],
  ["M9", 182.750, 102.455],
  ["M9", 182.750, 106.455],
  ["M9", 182.750, 110.455],
  ["M9", 182.750, 114.455],
  ["M9", 182.750, 118.455],
  ["M9", 220.250, 52.455],
  ["M9", 220.250, 56.455],
  ["M9", 220.250, 60.455],
  ["M9", 220.250, 64.455],
  ["M9", 220.250, 68.455],
  ["M9", 226.500, 52.455],
  ["M9", 226.500, 56.455],
  ["M9", 226.500, 60.455],
  ["M9", 226.500, 64.455],
  ["M9", 226.500, 68.455],
  ["M9", 232.750, 52.455],
  ["M9", 232.750, 56.455],
  ["M9", 232.750, 60.455],
  ["M9", 232.750, 64.455],
  ["M9", 232.750, 68.455],
  ["M9", 220.250, 152.455],
  ["M9", 220.250, 156.455],
  ["M9", 220.250, 160.455],
  ["M9", 220.250, 164.455],
  ["M9", 220.250, 168.455],
  ["M9", 226.500, 152.455],
  ["M9", 226.500, 156.455],
  ["M9", 226.500, 160.455],
  ["M9", 226.500, 164.455],
  ["M9", 226.500, 168.455],
  ["M9", 232.750, 152.455],
  ["M9", 232.750, 156.455],
  ["M9", 232.750, 160.455],
  ["M9", 232.750, 164.455],
  ["M9", 232.750, 168.455],
  ["M9", 270.250, 2.455],
  ["M9", 270.250, 6.455],
  ["M9", 270.250, 10.455],
  ["M9", 270.250, 14.455],
  ["M9", 270.250, 18.455],
  ["M9", 276.500, 2.455],
  ["M9", 276.500, 6.455],
  ["M9", 276.500, 10.455],
  ["M9", 276.500, 14.455],
  ["M9", 276.500, 18.455],
  ["M9", 282.750, 2.455],
  ["M9", 282.750, 6.455],
  ["M9", 282.750, 10.455],
  ["M9", 282.750, 14.455],
  ["M9", 282.750, 18.455],
  ["M9", 270.250, 102.455],
  ["M9", 270.250, 106.455],
  ["M9", 270.250, 110.455],
  ["M9", 270.250, 114.455],
  ["M9", 270.250, 118.455],
  ["M9", 276.500, 102.455],
  ["M9", 276.500, 106.455],
  ["M9", 276.500, 110.455],
  ["M9", 276.500, 114.455],
  ["M9", 276.500, 118.455],
  ["M9", 282.750, 102.455],
  ["M9", 282.750, 106.455],
  ["M9", 282.750, 110.455],
  ["M9", 282.750, 114.455],
  ["M9", 282.750, 118.455],
  ["M9", 320.250, 52.455],
  ["M9", 320.250, 56.455],
  ["M9", 320.250, 60.455],
  ["M9", 320.250, 64.455],
  ["M9", 320.250, 68.455],
  ["M9", 326.500, 52.455],
  ["M9", 326.500, 56.455],
  ["M9", 326.500, 60.455],
  ["M9", 326.500, 64.455],
  ["M9", 326.500, 68.455],
  ["M9", 332.750, 52.455],
  ["M9", 332.750, 56.455],
  ["M9", 332.750, 60.455],
  ["M9", 332.750, 64.455],
  ["M9", 332.750, 68.455],
  ["M9", 320.250, 152.455],
  ["M9", 320.250, 156.455],
  ["M9", 320.250, 160.455],
  ["M9", 320.250, 164.455],
  ["M9", 320.250, 168.455],
  ["M9", 326.500, 152.455],
  ["M9", 326.500, 156.455],
  ["M9", 326.500, 160.455],
  ["M9", 326.500, 164.455],
  ["M9", 326.500, 168.455],
  ["M9", 332.750, 152.455],
  ["M9", 332.750, 156.455],
  ["M9", 332.750, 160.455],
  ["M9", 332.750, 164.455],
  ["M9", 332.750, 168.455],
  ["M9", 370.250, 2.455],
  ["M9", 370.250, 6.455],
  ["M9", 370.250, 10.455],
  ["M9", 370.250, 14.455],
  ["M9", 370.250, 18.455],
  ["M9", 376.500, 2.455],
  ["M9", 376.500, 6.455],
  ["M9", 376.500, 10.455],
  ["M9", 376.500, 14.455],
  ["M9", 376.500, 18.455],
  ["M9", 382.750, 2.455],
  ["M9", 382.750, 6.455],
  ["M9", 382.750, 10.455],
  ["M9", 382.750, 14.455],
  ["M9", 382.750, 18.455],
  ["M9", 370.250, 102.455],
  ["M9", 370.250, 106.455],
  ["M9", 370.250, 110.455],
  ["M9", 370.250, 114.455],
  ["M9", 370.250, 118.455],
  ["M9", 376.500, 102.455],
  ["M9", 376.500, 106.455],
  ["M9", 376.500, 110.455],
  ["M9", 376.500, 114.455],
  ["M9", 376.500, 118.455],
  ["M9", 382.750, 102.455],
  ["M9", 382.750, 106.455],
  ["M9", 382.750, 110.455],
  ["M9", 382.750, 114.455],
  ["M9", 382.750, 118.455],
  ["M9", 420.250, 52.455],
  ["M9", 420.250, 56.455],
  ["M9", 420.250, 60.455],
  ["M9", 420.250, 64.455],
  ["M9", 420.250, 68.455],
  ["M9", 426.500, 52.455],
  ["M9", 426.500, 56.455],
  ["M9", 426.500, 60.455],
  ["M9", 426.500, 64.455],
  ["M9", 426.500, 68.455],
  ["M9", 432.750, 52.455],
  ["M9", 432.750, 56.455],
  ["M9", 432.750, 60.455],
  ["M9", 432.750, 64.455],
  ["M9", 432.750, 68.455],
  ["M9", 420.250, 152.455],
  ["M9", 420.250, 156.455],
  ["M9", 420.250, 160.455],
  ["M9", 420.250, 164.455],
  ["M9", 420.250, 168.455],
  ["M9", 426.500, 152.455],
  ["M9", 426.500, 156.455],
  ["M9", 426.500, 160.455],
  ["M9", 426.500, 164.455],
  ["M9", 426.500, 168.455],
  ["M9", 432.750, 152.455],
  ["M9", 432.750, 156.455],
  ["M9", 432.750, 160.455],
  ["M9", 432.750, 164.455],
  ["M9", 432.750, 168.455],
  ["M9", 470.250, 2.455],
  ["M9", 470.250, 6.455],
  ["M9", 470.250, 10.455],
  ["M9", 470.250, 14.455],
  ["M9", 470.250, 18.455],
  ["M9", 476.500, 2.455],
  ["M9", 476.500, 6.455],
  ["M9", 476.500, 10.455],
  ["M9", 476.500, 14.455],
  ["M9", 476.500, 18.455],
  ["M9", 482.750, 2.455],
  ["M9", 482.750, 6.455],
  ["M9", 482.750, 10.455],
  ["M9", 482.750, 14.455],
  ["M9", 482.750, 18.455],
  ["M9", 470.250, 102.455],
  ["M9", 470.250, 106.455],
  ["M9", 470.250, 110.455],
  ["M9", 470.250, 114.455],
  ["M9", 470.250, 118.455],
  ["M9", 476.500, 102.455],
  ["M9", 476.500, 106.455],
  ["M9", 476.500, 110.455],
  ["M9", 476.500, 114.455],
  ["M9", 476.500, 118.455],
  ["M9", 482.750, 102.455],
  ["M9", 482.750, 106.455],
  ["M9", 482.750, 110.455],
  ["M9", 482.750, 114.455],
  ["M9", 482.750, 118.455],
  ["M9", 520.250, 52.455],
  ["M9", 520.250, 56.455],
  ["M9", 520.250, 60.455],
  ["M9", 520.250, 64.455],
  ["M9", 520.250, 68.455],
  ["M9", 526.500, 52.455],
  ["M9", 526.500, 56.455],
  ["M9", 526.500, 60.455],
  ["M9", 526.500, 64.455],
  ["M9", 526.500, 68.455],
  ["M9", 532.750, 52.455],
  ["M9", 532.750, 56.455],
  ["M9", 532.750, 60.455],
  ["M9", 532.750, 64.455],
  ["M9", 532.750, 68.455],
  ["M9", 520.250, 152.455],
  ["M9", 520.250, 156.455],
  ["M9", 520.250, 160.455],
  ["M9", 520.250, 164.455],
  ["M9", 520.250, 168.455],
  ["M9", 526.500, 152.455],
  ["M9", 526.500, 156.455],
  ["M9", 526.500, 160.455],
  ["M9", 526.500, 164.455],
  ["M9", 526.500, 168.455],
  ["M9", 532.750, 152.455],
  ["M9", 532.750, 156.455],
  ["M9", 532.750, 160.455],
  ["M9", 532.750, 164.455],
  ["M9", 532.750, 168.455],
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
