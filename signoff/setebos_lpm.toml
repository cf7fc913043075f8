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
# 44 bumps, VDD and VSS alternating on one 50 um grid (22 each), first column at x 32.8 um so
# that the partitions' centres lie within 11.4 um of a column (flow/setebos_lpm/pdn.tcl), each
# 20 um pad modelled as five points on each of the three M9 straps of its net under it, as
# flow/setebos_lpm/bumps.tcl writes them.
[power]
sources.VDD = [
  ["M9", 25.050, 2.455],
  ["M9", 25.050, 6.455],
  ["M9", 25.050, 10.455],
  ["M9", 25.050, 14.455],
  ["M9", 25.050, 18.455],
  ["M9", 31.300, 2.455],
  ["M9", 31.300, 6.455],
  ["M9", 31.300, 10.455],
  ["M9", 31.300, 14.455],
  ["M9", 31.300, 18.455],
  ["M9", 37.550, 2.455],
  ["M9", 37.550, 6.455],
  ["M9", 37.550, 10.455],
  ["M9", 37.550, 14.455],
  ["M9", 37.550, 18.455],
  ["M9", 25.050, 102.455],
  ["M9", 25.050, 106.455],
  ["M9", 25.050, 110.455],
  ["M9", 25.050, 114.455],
  ["M9", 25.050, 118.455],
  ["M9", 31.300, 102.455],
  ["M9", 31.300, 106.455],
  ["M9", 31.300, 110.455],
  ["M9", 31.300, 114.455],
  ["M9", 31.300, 118.455],
  ["M9", 37.550, 102.455],
  ["M9", 37.550, 106.455],
  ["M9", 37.550, 110.455],
  ["M9", 37.550, 114.455],
  ["M9", 37.550, 118.455],
  ["M9", 75.050, 52.455],
  ["M9", 75.050, 56.455],
  ["M9", 75.050, 60.455],
  ["M9", 75.050, 64.455],
  ["M9", 75.050, 68.455],
  ["M9", 81.300, 52.455],
  ["M9", 81.300, 56.455],
  ["M9", 81.300, 60.455],
  ["M9", 81.300, 64.455],
  ["M9", 81.300, 68.455],
  ["M9", 87.550, 52.455],
  ["M9", 87.550, 56.455],
  ["M9", 87.550, 60.455],
  ["M9", 87.550, 64.455],
  ["M9", 87.550, 68.455],
  ["M9", 75.050, 152.455],
  ["M9", 75.050, 156.455],
  ["M9", 75.050, 160.455],
  ["M9", 75.050, 164.455],
  ["M9", 75.050, 168.455],
  ["M9", 81.300, 152.455],
  ["M9", 81.300, 156.455],
  ["M9", 81.300, 160.455],
  ["M9", 81.300, 164.455],
  ["M9", 81.300, 168.455],
  ["M9", 87.550, 152.455],
  ["M9", 87.550, 156.455],
  ["M9", 87.550, 160.455],
  ["M9", 87.550, 164.455],
  ["M9", 87.550, 168.455],
  ["M9", 125.050, 2.455],
  ["M9", 125.050, 6.455],
  ["M9", 125.050, 10.455],
  ["M9", 125.050, 14.455],
  ["M9", 125.050, 18.455],
  ["M9", 131.300, 2.455],
  ["M9", 131.300, 6.455],
  ["M9", 131.300, 10.455],
  ["M9", 131.300, 14.455],
  ["M9", 131.300, 18.455],
  ["M9", 137.550, 2.455],
  ["M9", 137.550, 6.455],
  ["M9", 137.550, 10.455],
  ["M9", 137.550, 14.455],
  ["M9", 137.550, 18.455],
  ["M9", 125.050, 102.455],
  ["M9", 125.050, 106.455],
  ["M9", 125.050, 110.455],
  ["M9", 125.050, 114.455],
  ["M9", 125.050, 118.455],
  ["M9", 131.300, 102.455],
  ["M9", 131.300, 106.455],
  ["M9", 131.300, 110.455],
  ["M9", 131.300, 114.455],
  ["M9", 131.300, 118.455],
  ["M9", 137.550, 102.455],
  ["M9", 137.550, 106.455],
  ["M9", 137.550, 110.455],
  ["M9", 137.550, 114.455],
  ["M9", 137.550, 118.455],
  ["M9", 175.050, 52.455],
  ["M9", 175.050, 56.455],
  ["M9", 175.050, 60.455],
  ["M9", 175.050, 64.455],
  ["M9", 175.050, 68.455],
  ["M9", 181.300, 52.455],
  ["M9", 181.300, 56.455],
  ["M9", 181.300, 60.455],
  ["M9", 181.300, 64.455],
  ["M9", 181.300, 68.455],
  ["M9", 187.550, 52.455],
  ["M9", 187.550, 56.455],
  ["M9", 187.550, 60.455],
  ["M9", 187.550, 64.455],
  ["M9", 187.550, 68.455],
  ["M9", 175.050, 152.455],
  ["M9", 175.050, 156.455],
  ["M9", 175.050, 160.455],
  ["M9", 175.050, 164.455],
  ["M9", 175.050, 168.455],
  ["M9", 181.300, 152.455],
  ["M9", 181.300, 156.455],
  ["M9", 181.300, 160.455],
  ["M9", 181.300, 164.455],
  ["M9", 181.300, 168.455],
  ["M9", 187.550, 152.455],
  ["M9", 187.550, 156.455],
  ["M9", 187.550, 160.455],
  ["M9", 187.550, 164.455],
  ["M9", 187.550, 168.455],
  ["M9", 225.050, 2.455],
  ["M9", 225.050, 6.455],
  ["M9", 225.050, 10.455],
  ["M9", 225.050, 14.455],
  ["M9", 225.050, 18.455],
  ["M9", 231.300, 2.455],
  ["M9", 231.300, 6.455],
  ["M9", 231.300, 10.455],
  ["M9", 231.300, 14.455],
  ["M9", 231.300, 18.455],
  ["M9", 237.550, 2.455],
  ["M9", 237.550, 6.455],
  ["M9", 237.550, 10.455],
  ["M9", 237.550, 14.455],
  ["M9", 237.550, 18.455],
  ["M9", 225.050, 102.455],
  ["M9", 225.050, 106.455],
  ["M9", 225.050, 110.455],
  ["M9", 225.050, 114.455],
  ["M9", 225.050, 118.455],
  ["M9", 231.300, 102.455],
  ["M9", 231.300, 106.455],
  ["M9", 231.300, 110.455],
  ["M9", 231.300, 114.455],
  ["M9", 231.300, 118.455],
  ["M9", 237.550, 102.455],
  ["M9", 237.550, 106.455],
  ["M9", 237.550, 110.455],
  ["M9", 237.550, 114.455],
  ["M9", 237.550, 118.455],
  ["M9", 275.050, 52.455],
  ["M9", 275.050, 56.455],
  ["M9", 275.050, 60.455],
  ["M9", 275.050, 64.455],
  ["M9", 275.050, 68.455],
  ["M9", 281.300, 52.455],
  ["M9", 281.300, 56.455],
  ["M9", 281.300, 60.455],
  ["M9", 281.300, 64.455],
  ["M9", 281.300, 68.455],
  ["M9", 287.550, 52.455],
  ["M9", 287.550, 56.455],
  ["M9", 287.550, 60.455],
  ["M9", 287.550, 64.455],
  ["M9", 287.550, 68.455],
  ["M9", 275.050, 152.455],
  ["M9", 275.050, 156.455],
  ["M9", 275.050, 160.455],
  ["M9", 275.050, 164.455],
  ["M9", 275.050, 168.455],
  ["M9", 281.300, 152.455],
  ["M9", 281.300, 156.455],
  ["M9", 281.300, 160.455],
  ["M9", 281.300, 164.455],
  ["M9", 281.300, 168.455],
  ["M9", 287.550, 152.455],
  ["M9", 287.550, 156.455],
  ["M9", 287.550, 160.455],
  ["M9", 287.550, 164.455],
  ["M9", 287.550, 168.455],
  ["M9", 325.050, 2.455],
  ["M9", 325.050, 6.455],
  ["M9", 325.050, 10.455],
  ["M9", 325.050, 14.455],
  ["M9", 325.050, 18.455],
  ["M9", 331.300, 2.455],
  ["M9", 331.300, 6.455],
  ["M9", 331.300, 10.455],
  ["M9", 331.300, 14.455],
  ["M9", 331.300, 18.455],
  ["M9", 337.550, 2.455],
  ["M9", 337.550, 6.455],
  ["M9", 337.550, 10.455],
  ["M9", 337.550, 14.455],
  ["M9", 337.550, 18.455],
  ["M9", 325.050, 102.455],
  ["M9", 325.050, 106.455],
  ["M9", 325.050, 110.455],
  ["M9", 325.050, 114.455],
  ["M9", 325.050, 118.455],
  ["M9", 331.300, 102.455],
  ["M9", 331.300, 106.455],
  ["M9", 331.300, 110.455],
  ["M9", 331.300, 114.455],
  ["M9", 331.300, 118.455],
  ["M9", 337.550, 102.455],
  ["M9", 337.550, 106.455],
  ["M9", 337.550, 110.455],
  ["M9", 337.550, 114.455],
  ["M9", 337.550, 118.455],
  ["M9", 375.050, 52.455],
  ["M9", 375.050, 56.455],
  ["M9", 375.050, 60.455],
  ["M9", 375.050, 64.455],
  ["M9", 375.050, 68.455],
  ["M9", 381.300, 52.455],
  ["M9", 381.300, 56.455],
  ["M9", 381.300, 60.455],
  ["M9", 381.300, 64.455],
  ["M9", 381.300, 68.455],
  ["M9", 387.550, 52.455],
  ["M9", 387.550, 56.455],
  ["M9", 387.550, 60.455],
  ["M9", 387.550, 64.455],
  ["M9", 387.550, 68.455],
  ["M9", 375.050, 152.455],
  ["M9", 375.050, 156.455],
  ["M9", 375.050, 160.455],
  ["M9", 375.050, 164.455],
  ["M9", 375.050, 168.455],
  ["M9", 381.300, 152.455],
  ["M9", 381.300, 156.455],
  ["M9", 381.300, 160.455],
  ["M9", 381.300, 164.455],
  ["M9", 381.300, 168.455],
  ["M9", 387.550, 152.455],
  ["M9", 387.550, 156.455],
  ["M9", 387.550, 160.455],
  ["M9", 387.550, 164.455],
  ["M9", 387.550, 168.455],
  ["M9", 425.050, 2.455],
  ["M9", 425.050, 6.455],
  ["M9", 425.050, 10.455],
  ["M9", 425.050, 14.455],
  ["M9", 425.050, 18.455],
  ["M9", 431.300, 2.455],
  ["M9", 431.300, 6.455],
  ["M9", 431.300, 10.455],
  ["M9", 431.300, 14.455],
  ["M9", 431.300, 18.455],
  ["M9", 437.550, 2.455],
  ["M9", 437.550, 6.455],
  ["M9", 437.550, 10.455],
  ["M9", 437.550, 14.455],
  ["M9", 437.550, 18.455],
  ["M9", 425.050, 102.455],
  ["M9", 425.050, 106.455],
  ["M9", 425.050, 110.455],
  ["M9", 425.050, 114.455],
  ["M9", 425.050, 118.455],
  ["M9", 431.300, 102.455],
  ["M9", 431.300, 106.455],
  ["M9", 431.300, 110.455],
  ["M9", 431.300, 114.455],
  ["M9", 431.300, 118.455],
  ["M9", 437.550, 102.455],
  ["M9", 437.550, 106.455],
  ["M9", 437.550, 110.455],
  ["M9", 437.550, 114.455],
  ["M9", 437.550, 118.455],
  ["M9", 475.050, 52.455],
  ["M9", 475.050, 56.455],
  ["M9", 475.050, 60.455],
  ["M9", 475.050, 64.455],
  ["M9", 475.050, 68.455],
  ["M9", 481.300, 52.455],
  ["M9", 481.300, 56.455],
  ["M9", 481.300, 60.455],
  ["M9", 481.300, 64.455],
  ["M9", 481.300, 68.455],
  ["M9", 487.550, 52.455],
  ["M9", 487.550, 56.455],
  ["M9", 487.550, 60.455],
  ["M9", 487.550, 64.455],
  ["M9", 487.550, 68.455],
  ["M9", 475.050, 152.455],
  ["M9", 475.050, 156.455],
  ["M9", 475.050, 160.455],
  ["M9", 475.050, 164.455],
  ["M9", 475.050, 168.455],
  ["M9", 481.300, 152.455],
  ["M9", 481.300, 156.455],
  ["M9", 481.300, 160.455],
  ["M9", 481.300, 164.455],
  ["M9", 481.300, 168.455],
  ["M9", 487.550, 152.455],
  ["M9", 487.550, 156.455],
  ["M9", 487.550, 160.455],
  ["M9", 487.550, 164.455],
  ["M9", 487.550, 168.455],
  ["M9", 525.050, 2.455],
  ["M9", 525.050, 6.455],
  ["M9", 525.050, 10.455],
  ["M9", 525.050, 14.455],
  ["M9", 525.050, 18.455],
  ["M9", 531.300, 2.455],
  ["M9", 531.300, 6.455],
  ["M9", 531.300, 10.455],
  ["M9", 531.300, 14.455],
  ["M9", 531.300, 18.455],
  ["M9", 537.550, 2.455],
  ["M9", 537.550, 6.455],
  ["M9", 537.550, 10.455],
  ["M9", 537.550, 14.455],
  ["M9", 537.550, 18.455],
  ["M9", 525.050, 102.455],
  ["M9", 525.050, 106.455],
  ["M9", 525.050, 110.455],
  ["M9", 525.050, 114.455],
  ["M9", 525.050, 118.455],
  ["M9", 531.300, 102.455],
  ["M9", 531.300, 106.455],
  ["M9", 531.300, 110.455],
  ["M9", 531.300, 114.455],
  ["M9", 531.300, 118.455],
  ["M9", 537.550, 102.455],
  ["M9", 537.550, 106.455],
  ["M9", 537.550, 110.455],
  ["M9", 537.550, 114.455],
  ["M9", 537.550, 118.455],
]
sources.VSS = [
  ["M9", 28.050, 52.455],
  ["M9", 28.050, 56.455],
  ["M9", 28.050, 60.455],
  ["M9", 28.050, 64.455],
  ["M9", 28.050, 68.455],
  ["M9", 34.300, 52.455],
  ["M9", 34.300, 56.455],
  ["M9", 34.300, 60.455],
  ["M9", 34.300, 64.455],
  ["M9", 34.300, 68.455],
  ["M9", 40.550, 52.455],
  ["M9", 40.550, 56.455],
  ["M9", 40.550, 60.455],
  ["M9", 40.550, 64.455],
  ["M9", 40.550, 68.455],
  ["M9", 28.050, 152.455],
  ["M9", 28.050, 156.455],
  ["M9", 28.050, 160.455],
  ["M9", 28.050, 164.455],
  ["M9", 28.050, 168.455],
  ["M9", 34.300, 152.455],
  ["M9", 34.300, 156.455],
  ["M9", 34.300, 160.455],
  ["M9", 34.300, 164.455],
  ["M9", 34.300, 168.455],
  ["M9", 40.550, 152.455],
  ["M9", 40.550, 156.455],
  ["M9", 40.550, 160.455],
  ["M9", 40.550, 164.455],
  ["M9", 40.550, 168.455],
  ["M9", 78.050, 2.455],
  ["M9", 78.050, 6.455],
  ["M9", 78.050, 10.455],
  ["M9", 78.050, 14.455],
  ["M9", 78.050, 18.455],
  ["M9", 84.300, 2.455],
  ["M9", 84.300, 6.455],
  ["M9", 84.300, 10.455],
  ["M9", 84.300, 14.455],
  ["M9", 84.300, 18.455],
  ["M9", 90.550, 2.455],
  ["M9", 90.550, 6.455],
  ["M9", 90.550, 10.455],
  ["M9", 90.550, 14.455],
  ["M9", 90.550, 18.455],
  ["M9", 78.050, 102.455],
  ["M9", 78.050, 106.455],
  ["M9", 78.050, 110.455],
  ["M9", 78.050, 114.455],
  ["M9", 78.050, 118.455],
  ["M9", 84.300, 102.455],
  ["M9", 84.300, 106.455],
  ["M9", 84.300, 110.455],
  ["M9", 84.300, 114.455],
  ["M9", 84.300, 118.455],
  ["M9", 90.550, 102.455],
  ["M9", 90.550, 106.455],
  ["M9", 90.550, 110.455],
  ["M9", 90.550, 114.455],
  ["M9", 90.550, 118.455],
  ["M9", 128.050, 52.455],
  ["M9", 128.050, 56.455],
  ["M9", 128.050, 60.455],
  ["M9", 128.050, 64.455],
  ["M9", 128.050, 68.455],
  ["M9", 134.300, 52.455],
  ["M9", 134.300, 56.455],
  ["M9", 134.300, 60.455],
  ["M9", 134.300, 64.455],
  ["M9", 134.300, 68.455],
  ["M9", 140.550, 52.455],
  ["M9", 140.550, 56.455],
  ["M9", 140.550, 60.455],
  ["M9", 140.550, 64.455],
  ["M9", 140.550, 68.455],
  ["M9", 128.050, 152.455],
  ["M9", 128.050, 156.455],
  ["M9", 128.050, 160.455],
  ["M9", 128.050, 164.455],
  ["M9", 128.050, 168.455],
  ["M9", 134.300, 152.455],
  ["M9", 134.300, 156.455],
  ["M9", 134.300, 160.455],
  ["M9", 134.300, 164.455],
  ["M9", 134.300, 168.455],
  ["M9", 140.550, 152.455],
  ["M9", 140.550, 156.455],
  ["M9", 140.550, 160.455],
  ["M9", 140.550, 164.455],
  ["M9", 140.550, 168.455],
  ["M9", 178.050, 2.455],
  ["M9", 178.050, 6.455],
  ["M9", 178.050, 10.455],
  ["M9", 178.050, 14.455],
  ["M9", 178.050, 18.455],
  ["M9", 184.300, 2.455],
  ["M9", 184.300, 6.455],
  ["M9", 184.300, 10.455],
  ["M9", 184.300, 14.455],
  ["M9", 184.300, 18.455],
  ["M9", 190.550, 2.455],
  ["M9", 190.550, 6.455],
  ["M9", 190.550, 10.455],
  ["M9", 190.550, 14.455],
  ["M9", 190.550, 18.455],
  ["M9", 178.050, 102.455],
  ["M9", 178.050, 106.455],
  ["M9", 178.050, 110.455],
  ["M9", 178.050, 114.455],
  ["M9", 178.050, 118.455],
  ["M9", 184.300, 102.455],
  ["M9", 184.300, 106.455],
  ["M9", 184.300, 110.455],
  ["M9", 184.300, 114.455],
  ["M9", 184.300, 118.455],
  ["M9", 190.550, 102.455],
  ["M9", 190.550, 106.455],
  ["M9", 190.550, 110.455],
  ["M9", 190.550, 114.455],
  ["M9", 190.550, 118.455],
  ["M9", 228.050, 52.455],
  ["M9", 228.050, 56.455],
  ["M9", 228.050, 60.455],
  ["M9", 228.050, 64.455],
  ["M9", 228.050, 68.455],
  ["M9", 234.300, 52.455],
  ["M9", 234.300, 56.455],
  ["M9", 234.300, 60.455],
  ["M9", 234.300, 64.455],
  ["M9", 234.300, 68.455],
  ["M9", 240.550, 52.455],
  ["M9", 240.550, 56.455],
  ["M9", 240.550, 60.455],
  ["M9", 240.550, 64.455],
  ["M9", 240.550, 68.455],
  ["M9", 228.050, 152.455],
  ["M9", 228.050, 156.455],
  ["M9", 228.050, 160.455],
  ["M9", 228.050, 164.455],
  ["M9", 228.050, 168.455],
  ["M9", 234.300, 152.455],
  ["M9", 234.300, 156.455],
  ["M9", 234.300, 160.455],
  ["M9", 234.300, 164.455],
  ["M9", 234.300, 168.455],
  ["M9", 240.550, 152.455],
  ["M9", 240.550, 156.455],
  ["M9", 240.550, 160.455],
  ["M9", 240.550, 164.455],
  ["M9", 240.550, 168.455],
  ["M9", 278.050, 2.455],
  ["M9", 278.050, 6.455],
  ["M9", 278.050, 10.455],
  ["M9", 278.050, 14.455],
  ["M9", 278.050, 18.455],
  ["M9", 284.300, 2.455],
  ["M9", 284.300, 6.455],
  ["M9", 284.300, 10.455],
  ["M9", 284.300, 14.455],
  ["M9", 284.300, 18.455],
  ["M9", 290.550, 2.455],
  ["M9", 290.550, 6.455],
  ["M9", 290.550, 10.455],
  ["M9", 290.550, 14.455],
  ["M9", 290.550, 18.455],
  ["M9", 278.050, 102.455],
  ["M9", 278.050, 106.455],
  ["M9", 278.050, 110.455],
  ["M9", 278.050, 114.455],
  ["M9", 278.050, 118.455],
  ["M9", 284.300, 102.455],
  ["M9", 284.300, 106.455],
  ["M9", 284.300, 110.455],
  ["M9", 284.300, 114.455],
  ["M9", 284.300, 118.455],
  ["M9", 290.550, 102.455],
  ["M9", 290.550, 106.455],
  ["M9", 290.550, 110.455],
  ["M9", 290.550, 114.455],
  ["M9", 290.550, 118.455],
  ["M9", 328.050, 52.455],
  ["M9", 328.050, 56.455],
  ["M9", 328.050, 60.455],
  ["M9", 328.050, 64.455],
  ["M9", 328.050, 68.455],
  ["M9", 334.300, 52.455],
  ["M9", 334.300, 56.455],
  ["M9", 334.300, 60.455],
  ["M9", 334.300, 64.455],
  ["M9", 334.300, 68.455],
  ["M9", 340.550, 52.455],
  ["M9", 340.550, 56.455],
  ["M9", 340.550, 60.455],
  ["M9", 340.550, 64.455],
  ["M9", 340.550, 68.455],
  ["M9", 328.050, 152.455],
  ["M9", 328.050, 156.455],
  ["M9", 328.050, 160.455],
  ["M9", 328.050, 164.455],
  ["M9", 328.050, 168.455],
  ["M9", 334.300, 152.455],
  ["M9", 334.300, 156.455],
  ["M9", 334.300, 160.455],
  ["M9", 334.300, 164.455],
  ["M9", 334.300, 168.455],
  ["M9", 340.550, 152.455],
  ["M9", 340.550, 156.455],
  ["M9", 340.550, 160.455],
  ["M9", 340.550, 164.455],
  ["M9", 340.550, 168.455],
  ["M9", 378.050, 2.455],
  ["M9", 378.050, 6.455],
  ["M9", 378.050, 10.455],
  ["M9", 378.050, 14.455],
  ["M9", 378.050, 18.455],
  ["M9", 384.300, 2.455],
  ["M9", 384.300, 6.455],
  ["M9", 384.300, 10.455],
  ["M9", 384.300, 14.455],
  ["M9", 384.300, 18.455],
  ["M9", 390.550, 2.455],
  ["M9", 390.550, 6.455],
  ["M9", 390.550, 10.455],
  ["M9", 390.550, 14.455],
  ["M9", 390.550, 18.455],
  ["M9", 378.050, 102.455],
  ["M9", 378.050, 106.455],
  ["M9", 378.050, 110.455],
  ["M9", 378.050, 114.455],
  ["M9", 378.050, 118.455],
  ["M9", 384.300, 102.455],
  ["M9", 384.300, 106.455],
  ["M9", 384.300, 110.455],
  ["M9", 384.300, 114.455],
  ["M9", 384.300, 118.455],
  ["M9", 390.550, 102.455],
  ["M9", 390.550, 106.455],
  ["M9", 390.550, 110.455],
  ["M9", 390.550, 114.455],
  ["M9", 390.550, 118.455],
  ["M9", 428.050, 52.455],
  ["M9", 428.050, 56.455],
  ["M9", 428.050, 60.455],
  ["M9", 428.050, 64.455],
  ["M9", 428.050, 68.455],
  ["M9", 434.300, 52.455],
  ["M9", 434.300, 56.455],
  ["M9", 434.300, 60.455],
  ["M9", 434.300, 64.455],
  ["M9", 434.300, 68.455],
  ["M9", 440.550, 52.455],
  ["M9", 440.550, 56.455],
  ["M9", 440.550, 60.455],
  ["M9", 440.550, 64.455],
  ["M9", 440.550, 68.455],
  ["M9", 428.050, 152.455],
  ["M9", 428.050, 156.455],
  ["M9", 428.050, 160.455],
  ["M9", 428.050, 164.455],
  ["M9", 428.050, 168.455],
  ["M9", 434.300, 152.455],
  ["M9", 434.300, 156.455],
  ["M9", 434.300, 160.455],
  ["M9", 434.300, 164.455],
  ["M9", 434.300, 168.455],
  ["M9", 440.550, 152.455],
  ["M9", 440.550, 156.455],
  ["M9", 440.550, 160.455],
  ["M9", 440.550, 164.455],
  ["M9", 440.550, 168.455],
  ["M9", 478.050, 2.455],
  ["M9", 478.050, 6.455],
  ["M9", 478.050, 10.455],
  ["M9", 478.050, 14.455],
  ["M9", 478.050, 18.455],
  ["M9", 484.300, 2.455],
  ["M9", 484.300, 6.455],
  ["M9", 484.300, 10.455],
  ["M9", 484.300, 14.455],
  ["M9", 484.300, 18.455],
  ["M9", 490.550, 2.455],
  ["M9", 490.550, 6.455],
  ["M9", 490.550, 10.455],
  ["M9", 490.550, 14.455],
  ["M9", 490.550, 18.455],
  ["M9", 478.050, 102.455],
  ["M9", 478.050, 106.455],
  ["M9", 478.050, 110.455],
  ["M9", 478.050, 114.455],
  ["M9", 478.050, 118.455],
  ["M9", 484.300, 102.455],
  ["M9", 484.300, 106.455],
  ["M9", 484.300, 110.455],
  ["M9", 484.300, 114.455],
  ["M9", 484.300, 118.455],
  ["M9", 490.550, 102.455],
  ["M9", 490.550, 106.455],
  ["M9", 490.550, 110.455],
  ["M9", 490.550, 114.455],
  ["M9", 490.550, 118.455],
  ["M9", 528.050, 52.455],
  ["M9", 528.050, 56.455],
  ["M9", 528.050, 60.455],
  ["M9", 528.050, 64.455],
  ["M9", 528.050, 68.455],
  ["M9", 534.300, 52.455],
  ["M9", 534.300, 56.455],
  ["M9", 534.300, 60.455],
  ["M9", 534.300, 64.455],
  ["M9", 534.300, 68.455],
  ["M9", 540.550, 52.455],
  ["M9", 540.550, 56.455],
  ["M9", 540.550, 60.455],
  ["M9", 540.550, 64.455],
  ["M9", 540.550, 68.455],
  ["M9", 528.050, 152.455],
  ["M9", 528.050, 156.455],
  ["M9", 528.050, 160.455],
  ["M9", 528.050, 164.455],
  ["M9", 528.050, 168.455],
  ["M9", 534.300, 152.455],
  ["M9", 534.300, 156.455],
  ["M9", 534.300, 160.455],
  ["M9", 534.300, 164.455],
  ["M9", 534.300, 168.455],
  ["M9", 540.550, 152.455],
  ["M9", 540.550, 156.455],
  ["M9", 540.550, 160.455],
  ["M9", 540.550, 164.455],
  ["M9", 540.550, 168.455],
]

# Each partition counts with the power of its own sign-off run, which holds its eight SRAMs
# at 3 mW each, so the four partitions and the two store SRAMs draw at least 102 mW. A lower
# figure means that a partition's power is missing.
[[goal]]
figure = "macro_power_mw"
min = 102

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
from = ["u_cmd_fifo.write_gray", "u_cmd_fifo.read_gray", "u_core_link.core_ready", "u_core_link.core_bist", "u_core_link.result_request", "u_core_link.store_ack", "u_ahb_slave.result_ack", "u_ahb_slave.store_request", "u_tap.bist_enable", "u_tap.test_reset", "u_bist_ctrl.status_done"]
reason = "the update queue's Gray pointers, the core's status levels, the request and acknowledge toggles of result and store reads, the BIST enable, the TAP's Test-Logic-Reset state and the BIST done bit, each through an lpm_sync"

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["rst_fabric_n"]
to = ["u_ahb_slave.data_write", "u_ahb_slave.data_read", "u_ahb_slave.data_number", "u_ahb_slave.waiting", "u_ahb_slave.error_first", "u_ahb_slave.error_second"]
reason = "the AHB slave's address-phase and response registers take the fabric reset pin as data, so that a transfer taken while the pin is high but the reset synchronizer still holds the slave waits until the slave is out of reset, and one taken while the pin is low is ignored. A sample is in doubt only at an edge at which the pin changes, which AHB-Lite places just after a rising edge, never just before one"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_core_n", "rst_fabric_n"]
reason = "each reset pin has its own reset synchronizer in the core and the fabric domain, in u_reset_ctrl"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_fabric_n"]
reason = "in shift test_mode bypasses the reset synchronizers, and the tester drives each reset pin in step with the one scan clock that runs clk_core and clk_fabric; the shift constraints time each pin against its own clock, and both clocks are the one scan clock"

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
from = ["u_core_link.result_code_held", "u_core_link.occupancy_held"]
reason = "the command result code and the occupancy counts, held in the core from the result toggle onwards, and taken on the fabric side on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.top_fail", "u_broadcast.g_pipe[*].tap_bist_fail"]
reason = "BIST fail bits, loaded only while their engine reports done and kept through a core reset, so they change only when a later run is done, which needs a new start through the TAP. They are captured into the TAP's data register only when the synchronized done bit is set"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP and its registers asynchronously, as the specification requires so that the TAP is in Test-Logic-Reset with tck stopped; IEEE 1149.1 holds tms high while trst_n rises, so the controller stays in Test-Logic-Reset across the release"

[[crossing]]
scheme = "static"
modes = ["bist"]
from = ["u_core_link.core_ready", "u_core_link.core_bist"]
reason = "in BIST mode the BIST select is held at 1, so core_ready is 0 and core_bist is 1"
