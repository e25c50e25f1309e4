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

# The kit's own technology and cell views, which the layout is built from: their via rules name
# the generated TopVia1 arrays, and the TopMetal2 spacing table states the wide-line rule
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
