include = "signoff/cfar_partition.limits.toml"
design = "designs/cfar_partition.json"

[files]
synth = "build/cfar_partition/synth/cfar_partition.v"
def = "build/cfar_partition/6_final.def"
gds = "build/cfar_partition/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cfar_partition/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cfar_partition/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cfar_partition/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfar_partition/shift.sdc"]

# Port budgets, derived in the constraints from the top's registers beside the pin field
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["capture"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 3.714]
driver = "sg13g2_buf_4"
load_ff = 20.0

# The partition's own bench, for the cases that the top never drives it into: two stored markers,
# lines stored while the hit FIFO is empty, and BIST on its pins
[[extra_bench]]
top = "cfar_partition_tb"
files = ["tb/cfar_partition_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bus", "+test=bist"]

# Line buffers
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Detection queue of the top, which the bench around the partition holds
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The kit's own technology and cell views, which the layout is built from: their via rules name
# the generated TopVia1 arrays, and the TopMetal2 spacing table states the wide-line rule
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Scan chains are stitched by location after global placement
[[inserted]]
hold = { scan_en = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and stitched after global placement; scan_en also opens every clock gate through its test pin, which only shift raises"

# Power on the bench's workload: release 1.2 takes it to 80% of release 1.1's 42.72 mW
[[goal]]
figure = "power_mw"
max = 34.2

# Speed grade of release 2.0: the core clock at 175 MHz in the functional and BIST modes
[[goal]]
figure = "period_ns"
max = 5.714
