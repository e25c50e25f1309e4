include = "signoff/cfar_partition.limits.toml"
design = "designs/cfar_partition.json"

[files]
synth = "build/cfar_partition/synth/cfar_partition.v"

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
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Line buffers
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Detection queue of the top, which the bench around the partition holds
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
