include = "signoff/dill_cfar.limits.toml"
design = "designs/dill_cfar.json"

[files]
synth = "build/dill_cfar/synth/dill_cfar.v"
def = "build/dill_cfar/6_final.def"
gds = "build/dill_cfar/6_final.gds"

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

# The tester holds the core reset inactive through scan shift and capture; its budget in those
# modes is the scan controls' share
[[timing.port]]
name = ["rst_n"]
modes = ["capture", "shift"]
input_pct = [0.0, 40.0]

# Detection queue, and the partitions' line buffers
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition, hardened on its own: the views that the top was built with, written from its
# routed database, and its own whole sign-off run
[[macro]]
name = "cfar_partition"
lef = "build/cfar_partition/abstract/cfar_partition.lef"
gds = "build/cfar_partition/6_final.gds"
lib = { slow = "build/cfar_partition/abstract/cfar_partition_slow.lib", typical = "build/cfar_partition/abstract/cfar_partition_typ.lib", fast = "build/cfar_partition/abstract/cfar_partition_fast.lib" }
report = "build/signoff/cfar_partition.full/report.json"

# Scan chains are stitched after global placement, through the partitions and the lockup latches
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and stitched after global placement"

# Five taps a rail on each of the north and south edges, on the outermost TopMetal2 straps, as the
# grid stage writes them to build/dill_cfar/2_pdn.taps
[power]
sources.VDD = [["TopMetal2", 268.56, 2177.79], ["TopMetal2", 805.68, 2177.79], ["TopMetal2", 1342.80, 2177.79], ["TopMetal2", 1879.92, 2177.79], ["TopMetal2", 2417.04, 2177.79], ["TopMetal2", 268.56, 33.90], ["TopMetal2", 805.68, 33.90], ["TopMetal2", 1342.80, 33.90], ["TopMetal2", 1879.92, 33.90], ["TopMetal2", 2417.04, 33.90]]
sources.VSS = [["TopMetal2", 268.56, 2193.79], ["TopMetal2", 805.68, 2193.79], ["TopMetal2", 1342.80, 2193.79], ["TopMetal2", 1879.92, 2193.79], ["TopMetal2", 2417.04, 2193.79], ["TopMetal2", 268.56, 49.90], ["TopMetal2", 805.68, 49.90], ["TopMetal2", 1342.80, 49.90], ["TopMetal2", 1879.92, 49.90], ["TopMetal2", 2417.04, 49.90]]

# The kit's own technology and cell views, which the layout is built from: their via rules name
# the generated TopVia1 arrays, and the TopMetal2 spacing table states the wide-line rule
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
