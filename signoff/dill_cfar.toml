include = "signoff/dill_cfar.limits.toml"
design = "designs/dill_cfar.json"

[files]
synth = "build/dill_cfar/synth/dill_cfar.v"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dill_cfar/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dill_cfar/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dill_cfar/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dill_cfar/shift.sdc"]

# The tester drives the core reset in step with clk in scan modes, at the scan controls' share
[[timing.port]]
name = ["rst_n"]
modes = ["capture", "shift"]
input_pct = [0.0, 40.0]

# Detection queue, and the partitions' line buffers
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition, hardened on its own; its views come from build/cfar_partition/abstract
[[macro]]
name = "cfar_partition"
