include = "signoff/dill_cfar.limits.toml"
design = "designs/dill_cfar.json"

[files]
synth = "build/dill_cfar/synth/dill_cfar.v"
def = "build/dill_cfar/7_eco.def"
gds = "build/dill_cfar/7_eco.gds"

# Release 2.0's ECO round has no edit, so its layout is the routed one and nothing is frozen against
# it (the check refuses a start that is the final layout itself)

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

# Hand-off views, committed as make views writes them from the routed layouts
[[rebuilt]]
committed = "views/dill_cfar/*.lef"
built = "build/views/dill_cfar/*.lef"

[[rebuilt]]
committed = "views/dill_cfar/*.lib"
built = "build/views/dill_cfar/*.lib"

[[rebuilt]]
committed = "views/dill_cfar/*.sdc"
built = "build/views/dill_cfar/*.sdc"

[[rebuilt]]
committed = "views/dill_cfar/*.stil"
built = "build/views/dill_cfar/*.stil"

# Scan chains are stitched after global placement, through the partitions and the lockup latches
[[inserted]]
hold = { scan_en = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and stitched after global placement; scan_en also opens every clock gate through its test pin, which only shift raises"

# Five taps a rail on each of the north and south edges, on the outermost TopMetal2 straps, as the
# grid stage writes them to build/dill_cfar/2_pdn.taps
[power]
sources.VDD = [["TopMetal2", 258.53, 2094.70], ["TopMetal2", 775.58, 2094.70], ["TopMetal2", 1292.64, 2094.70], ["TopMetal2", 1809.70, 2094.70], ["TopMetal2", 2326.75, 2094.70], ["TopMetal2", 258.53, 33.90], ["TopMetal2", 775.58, 33.90], ["TopMetal2", 1292.64, 33.90], ["TopMetal2", 1809.70, 33.90], ["TopMetal2", 2326.75, 33.90]]
sources.VSS = [["TopMetal2", 258.53, 2110.70], ["TopMetal2", 775.58, 2110.70], ["TopMetal2", 1292.64, 2110.70], ["TopMetal2", 1809.70, 2110.70], ["TopMetal2", 2326.75, 2110.70], ["TopMetal2", 258.53, 49.90], ["TopMetal2", 775.58, 49.90], ["TopMetal2", 1292.64, 49.90], ["TopMetal2", 1809.70, 49.90], ["TopMetal2", 2326.75, 49.90]]

# The kit's own technology and cell views, which the layout is built from: their via rules name
# the generated TopVia1 arrays, and the TopMetal2 spacing table states the wide-line rule
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Lockup latches between the chain segments, where the shift clock changes
[[allow]]
what = "latch"
names = ["g_chain*.u_lockup_part*.u_latch"]
reason = "lockup latches (sg13g2_dllrq_1, open while the launching clock is low) between scan segments on different shift clocks"

# Crossings between the core, the register ring and the TAP
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "tap_trst_n"]
modes = ["func", "bist"]
reason = "each domain's reset is asserted asynchronously and released through a two-stage synchronizer in that domain; rst_n is also synchronized into ring_clk, where only a second synchronizer reads it, for the status handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.update_toggle_q", "u_config_ring.request_toggle_q", "u_config_ring.status_request_q", "u_config_ring.status_ack_q", "u_config_ring.ring_alive_q", "u_jtag_tap.bist_request", "u_bist_control.tap_done"]
reason = "update and request toggles, the status request and acknowledge, the ring-alive flag, and the BIST request and done levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.shadow_q"]
to = ["u_config_ring.staged_q"]
reason = "the shadow configuration is held while the synchronized update toggle announces it, and staged on that toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.status_held_q"]
to = ["u_config_ring.status_capture_q"]
reason = "the status word is held by the core from its synchronized request until the synchronized acknowledge, and the ring captures it on the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bist_control.tap_fail"]
to = ["u_jtag_tap.map_taken_q"]
reason = "the map of failing SRAMs is held while done is high, and the TAP takes it on the synchronized done and keeps it only if done stays high three more cycles"

# The scan chains are stitched by location after placement, and a chain may end on a register of
# the ring, which its scan_out port then shows in every mode. The port carries chain data only in
# shift, where the ring's registers take the shift clock; in func and bist nothing samples it.
[[crossing]]
scheme = "other"
from = ["u_config_ring.shadow_q"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "scan_out is read only in scan shift, where the ring's registers are clocked by the shift clock; in func and bist the last flop of a chain, here a shadow register on ring_clk, drives the port unsampled"

# A partition's March engine that skips its reads, or ends its descending elements at their first
# address, passes every fault-free BIST. The planted-fault runs of the bench catch both.
[[fault]]
name = "march_skips_reads"
patch = "tests/faults/march_skips_reads.patch"
command = "make bist-faults"
says = "bist-faults: MISS part3_sram0_stuck"

[[fault]]
name = "march_skips_descending"
patch = "tests/faults/march_skips_descending.patch"
command = "make bist-faults"
says = "bist-faults: MISS part3_sram2_coupling"

# A TAP that keeps the map as soon as it sees done lets a core reset in the next cycles end a
# failing BIST with done and a clear map. The core-reset sweep of the planted-fault runs catches it.
[[fault]]
name = "tap_keeps_unconfirmed_map"
patch = "tests/faults/tap_keeps_unconfirmed_map.patch"
command = "make bist-faults"
says = "bist-faults: MISS core_reset_sweep"

# A TAP whose update stage acts only at rising edges after Update-DR never starts a BIST written
# with tap_tck then stopped in Run-Test/Idle, and one whose Test-Logic-Reset keeps the request sets
# done after a TMS reset. The directed TAP bench catches both.
[[fault]]
name = "tap_update_on_rising_edge"
patch = "tests/faults/tap_update_on_rising_edge.patch"
command = "make tap-bench"
says = "ERROR update_dr_stopped_tck: mag_tready still high"

[[fault]]
name = "tap_reset_by_trst_only"
patch = "tests/faults/tap_reset_by_trst_only.patch"
command = "make tap-bench"
says = "ERROR tms_reset_during_bist: TMS high for 5 edges 200 core cycles after the request: MBIST_STAT"

# A core that takes every toggle event of the ring reset's guard into its record drops an update on
# the first edges that act after the release. The directed ring reset bench catches it.
[[fault]]
name = "ring_guard_drops_update"
patch = "tests/faults/ring_guard_drops_update.patch"
command = "make ring-bench"
says = "ERROR update_after_ring_reset: edge 3, release 13.0 ns after a ring_clk edge"

# Power on the bench's workload: release 1.2 takes it to 80% of release 1.1's 184.75 mW
[[goal]]
figure = "power_mw"
max = 147.8

# Speed grade of release 2.0: the core clock at 175 MHz in the functional and BIST modes
[[goal]]
figure = "period_ns"
max = 5.714

# Area derivative of release 3.0: at least 5% under release 2.1's die of 6,009,700 um2
[[goal]]
figure = "die_area_um2"
max = 5700000
