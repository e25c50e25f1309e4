run,commit,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
R01,afb4cbd,cfar_partition,synthesis,,,,,,,"33,663 cells at LANES=4 (32,251 logic); 21,235 / 26,641 / 39,687 at LANES=2 / 3 / 5"
R01,afb4cbd,dill_cfar,synthesis,,,,,,,"5,558 cells with the partitions as black boxes; 140,206 in all at LANES=4"
R02,814cd9f,cfar_partition,placement,-0.061,-0.061,-0.445,,,581002,"outline 1307.52 x 948.78 um from 62% with scan twins; ideal clocks"
R03,afb4cbd,dill_cfar,placement,-0.651,-0.651,,,,,"stand-in partition views; queue BIST compare across both SRAMs; mag_tready through the dealer -1.57 ns with the skid buffer in the west strip"
R04,c530755,dill_cfar,placement,0.260,0.000,-0.156,,,150321,"after the RTL fix of the port paths; ideal clocks"
R05,c530755,cfar_partition,global route,-1.457,,,31708,,,"Metal5 core straps along the rails: via walls block Metal2 and Metal4; detailed route refused"
R06,67fed3a,cfar_partition,GDS,0.316,0.000,0.046,0,0,992099,"core grid Metal1 to TopMetal1; extracted, slow and fast corners; area includes fill"
R07,b3ac9d6,cfar_partition,sign-off,0.442,,0.070,0,0,594350,"whole sign-off on the R06 layout with the configuration of 327f5fb: 27 passed; electrical (44 ports without a buffer) and record failed"
R08,40bc254,cfar_partition,GDS,0.235,0.000,0.070,0,0,992099,"every port buffered; extracted, slow and fast corners; area includes fill"
R09,90d4190,cfar_partition,GDS,0.376,0.000,0.055,0,0,,"repair in all four modes at both corners; hold cells 0.34% of cell area; SRAM clocks 0.35 to 0.38 ns early"
R10,172dad8,dill_cfar,GDS,0.090,0.000,0.084,0,0,,"all four modes at both corners; hold cells 0.73%; skew 0.39 ns among the top's registers, 0.862 ns across the hierarchy on the partition views"
R11,352560e,cfar_partition,sign-off,0.385,,0.112,0,0,593630,"whole sign-off of the R09 layout: SIGNOFF PASS, 28 checks passed; recorded in runs/signoff.csv"
R12,352560e,both,landing checks,,,,,,,"make check on a clean clone with an empty HOME: 12 passed, 0 failed"
R13,0285940,dill_cfar,GDS,0.073,0.000,0.071,0,0,,"magnitude registers on the ordinary tree; hierarchy skew 0.576 ns (was 0.862); port registers within 0.05 ns of the mean in func; hold cells 0.83%"
R14,64cd835,dill_cfar,sign-off,0.113,,0.096,0,0,157510,"whole sign-off of the R10 layout: 28 passed; gatesim failed from random start seed 2 on a partition assertion before reset, record not yet written"
R15,8094e0d,cfar_partition,sign-off,0.385,,0.112,0,0,593630,"whole sign-off after arming the assertions at reset: SIGNOFF PASS, 28 checks; figures equal to R11"
R16,0285940,both,landing checks,,,,,,,"make check on a clean clone with an empty HOME: 13 passed, 0 failed, 25 minutes"
R17,bcc8ef1,dill_cfar,sign-off,0.106,,0.072,0,0,157880,"whole sign-off of the R13 layout with the partition of R15: SIGNOFF PASS, 30 checks; recorded in runs/signoff.csv"
R18,bcc8ef1,both,flat IR,,,,,,,"flat static IR of both levels: func at 1.25 times 0.901% VDD / 0.917% VSS; shift, every flop toggling, 1.25 times: 1.651% / 1.605%; limit 2%"
R19,9a77087,both,views,0.073,0.000,0.071,0,0,,"make views after a rebuild from synthesis: both levels reproduce R09 and R13 (partition +0.376 / +0.055 ns, top +0.073 / +0.071 ns) and the views of three corners are written"
R20,fec85b3,both,landing checks,,,,,,,"make check on a clean clone with an empty HOME, with coverage and the own checks: 13 passed, 0 failed, 30 minutes"
R21,83f8305,both,sign-off,,,,,,,"make signoff on a clean clone with an empty HOME: both levels rebuilt from the sources, SIGNOFF PASS for cfar_partition (28 checks) and dill_cfar (30 checks); lock not applicable there (no locked copy beside the clone); scan, floorplan and equivalence checks, the own checks and the flat IR passed; make exited 0 after 68 minutes"
R22,a4977a6,both,flat timing,0.377,0.000,0.117,,,,"flat timing and flat port timing of the R21 layouts (top DEF equal to the one R17 signed off) in four modes at the slow and fast corners: every item passed; setup +0.377 ns and hold +0.117 ns in func"
R23,748382f,dill_cfar,BIST probe,,,,,,,"the bench's bist run with the BIST probe bound in, RTL of 78c3722: BENCH PASS; the March takes 2,566 core cycles from bist_run to the result"
R24,5a6db1c,dill_cfar,ECO round,0.181,0.000,0.072,0,0,,"7_eco: the reset mux in front of the partitions' rst_n cloned; sign-off --only slack,electrical,frozen passed, setup +0.106 to +0.181 ns; equivalent to the RTL"
R25,5a6db1c,cfar_partition,ECO round,0.163,0.000,0.041,0,0,,"7_eco with an empty edit list: no cell or net changed, fill restored, equivalent to the RTL; stage figures on its own extraction"
R26,67e86c5,dill_cfar,ECO of a change,0.181,0.000,0.072,0,0,,"scratch change of det_tlast (not committed) through make eco-change: 1 reached input, 38 patch cells; equivalent to the changed RTL; eco-signoff --only slack,electrical,frozen,equiv,structure,placement,routing,antenna,clocks passed"
R27,a1e05a8,cfar_partition,route,0.178,0.000,0.052,0,0,,"rebuilt from the RTL of 78c3722 (a BIST fail bit for each SRAM) with the outline fixed in the settings and 42 spare clusters: 33,798 cells after synthesis; utilization 61.8% at the floorplan and 65.4% on the final layout (cells after the scan swap, spares and SRAMs over the core)"
R28,a1e05a8,dill_cfar,route,0.518,0.000,0.070,0,0,,"rebuilt on the partition of R27 with 10 spare clusters: 6,199 cells after synthesis; outside the partitions 32.8% at the floorplan and 35.2% on the final layout"
R29,63ea344,cfar_partition,sign-off,0.237,0.000,0.111,,0,,"whole sign-off with --record of R27: SIGNOFF PASS (29 checks, 5 not applicable); mutants 26 of 30 and 18 of 20; 42.7 mW"
R30,33af4e2,dill_cfar,sign-off,0.491,0.000,0.107,,0,,"whole sign-off with --record of R28 through an empty ECO round: 31 passed, crossings failed on chain ends that the stitch moved (u_config_ring.ring_q, u_reset_ring.sync_q); named in 9d6b132"
R31,417aa9a,both,flat timing,0.179,0.000,0.060,,,,"flat timing of R27 and R28: met in every mode at both corners; the top's clock domain spread 0.639 ns over its registers and SRAMs in capture and shift at the slow corner (limit 0.6), ring registers at 1.559 ns against queue SRAMs at 0.920 ns"
R32,ede0f9b,dill_cfar,ECO round,0.424,0.000,0.055,0,0,,"a buffer in front of each queue SRAM's clock pins: SRAM clock 1.04 to 1.17 ns at the slow corner; stage timing setup 0.488 to 0.424 ns, fast hold 0.099 to 0.055 ns; 2 cells added, none moved; equivalent to the RTL"
R33,5ec94f5,dill_cfar,sign-off,0.458,0.000,0.104,,0,,"whole sign-off with --record of the ECO round R32: SIGNOFF PASS (33 checks, record not applicable), frozen 6 of 6, rebuilt 20 of 20, faults 3 of 3; mutants 27 of 30 and 19 of 20; 184.7 mW"
R34,5ec94f5,both,flat timing,0.179,0.000,0.060,,,,"flat timing after R32: every item passed; top registers and SRAMs spread 0.535 ns in capture and shift at the slow corner, hierarchy 0.521 ns; func setup +0.179 ns, hold +0.060 ns at the fast corner"
R35,5ec94f5,both,own checks,,,,,,,"after R32: hold buffers partition 0.424% and top 1.530%; TopMetal2 spacing 0 pairs; flat IR func VDD 0.890% and VSS 0.859%, shift 1.671% and 1.492%; scan check and shift simulation from the STIL file (40,282 bits, 0 mismatches); planted-fault runs 27 of 27 on the RTL and 5 of 5 on the routed netlists; equivalence of the ECO and final netlists; floorplan check failed only on the partition's placed estimate, since listed"
R36,30bfaca,both,IR,,,,,,,"make ir on the final layouts: the whole workload run on the routed netlists (371,955 cycles), 15 busiest 20-cycle windows timed; peak window 209.8 mW, 1.136 times the sign-off average of 184.7 mW and 0.909 of 1.25 times it; flat static drop VDD/VSS func 0.890%/0.859%, shift 1.671%/1.492%, peak window 0.838%/0.796%; worst node in the top's spine"
R37,fb34d60,both,release,0.237,0.000,0.104,0,0,,"make release on a clean clone with an empty HOME: layouts rebuilt equal to R27, R28 and R32 (same DEFs); signoff --release: cfar_partition SIGNOFF PASS (30 checks, record 16 of 16), dill_cfar SIGNOFF PASS (34 checks, record, rebuilt, frozen and faults included); equivalence, scan, floorplan (the listed placed estimate), planted-fault runs on the netlists, own checks and flat IR passed with the figures of R34 and R35; make exited 0. A first attempt at 1311597 failed the top's rebuilt check on three stale constraint files in the committed views"
R38,c1c1c20,both,landing checks,,,,,,,"make check on a clean clone with an empty HOME: 16 passed, 1 failed (the planted-fault runs on the netlists ran before the ECO round that writes their netlist; order fixed in fb34d60, and the step then passed)"
R39,843ed37,both,landing checks,,,,,,,"make check on a clean clone with an empty HOME: 17 passed, 0 failed, 28 minutes (the bench, coverage and mutants of both levels 18 of them)"
R40,090445e,dill_cfar,views' port check,,,,,,,"release 1.0's Liberty views (fb34d60) timed as a chip's timer would, against the flat design with the corners' parasitics (scripts/view_ports.tcl): late delays of tap_tdo, ring_out, scan_out and the detection stream within 2.2 ps and on the safe side at the slow corner (the 1.0 table read them below the load axis and without the clock driver); optimistic elsewhere: scan_en setup 0.198 ns and scan_in 0.059 ns (partitions through their nominal-parasitic views), early delays and holds 1 to 36 ps (lumped pin wire), and in func ring_out 0.401 ns early from the wrong clock and no reset arcs; runs/r40_view_arcs.rst"
R41,090445e,dill_cfar,views,,,,,,,"make views with the views by mode: dill_cfar_func_bist and dill_cfar_capture_shift at slow, typ and fast written from the flat design and fitted to it (203 to 215 tables moved a view and corner, resets carry their bound); every port, edge and kind of every served mode asks at least what the flat design needs within 1 ps at every corner; LEF, SDC and STIL unchanged; check_bad 7 of 7"
R44,6ffee62,dill_cfar,views' port check,,,,,,,"probe of the fitted functional view at the slow corner with other drivers on every input (DRIVER=sg13g2_buf_1 and sg13g2_buf_16): with buf_1 the reset arcs ask up to 0.545 ns less than the flat design needs (their bound ignores clock latency), with buf_16 the hold of scan_in and tap_tdi up to 3.7 ps short; every other arc within 1 ps; listed in the integration and release notes"
R42,7bb14e0,both,release,0.237,0.000,0.104,0,0,,"make release on a clean clone with an empty HOME, 81 minutes: both layouts rebuilt to the DEFs of release 1.0 (sha256 1dc7b77b, f99aa7cc, 09ddcbd5); cfar_partition SIGNOFF PASS (29 checks), dill_cfar SIGNOFF PASS (33 checks, record 17 of 17, frozen 6 of 6, faults 3 of 3) under --release, with rebuilt 20 of 20 judging the six new Liberty views, the LEF, SDC and STIL; views' port check and its bad inputs passed, and make views afterwards left views/ unchanged; equivalence, scan, floorplan (the listed placed estimate), planted-fault runs on the netlists, own checks and flat IR passed; make exited 0"
R43,7bb14e0,both,landing checks,,,,,,,"make check on a clean clone with an empty HOME: 18 passed, 0 failed, 35 minutes; the views built there equal the committed ones and its DEFs equal release 1.0's"
R45,d872252,both,landing checks,,,,,,,"make check on a clean clone with an empty HOME after the release commit's documents and the views' driver probe: 18 passed, 0 failed, 33 minutes"
R46,975590a,dill_cfar,metal-only ECO round,,,,0,0,,"status bit 23 in a copy with the RTL part of the patch: the hand-written edit list on seven spares (clusters 4 to 7), 29 nets routed again and 37 differing from the start, nothing placed, fill restored 35,479 of 35,479, no router, DRC or antenna violation; equivalence with the changed RTL passed; DEF sha256 033f6092"
R47,975590a,dill_cfar,sign-off of the ECO,0.458,0.000,0.104,,,,"first ECO sign-off in the copy, old bench: 26 passed; failed bench (the random run fills the queue and the old bench expected bit 23 clear), coverage, mutants and gatesim for the same cause, rebuilt (no views yet) and levels (the partition's run predated the changed top RTL); frozen, goals, crossings, slack and the rest passed; figures recorded as dill_cfar_eco"
R48,e33ee94,dill_cfar,views,,,,,,,"make views in the ECO's copy: both Liberty views at three corners within 1 ps of the flat design on every port figure; SDC and STIL written again, LEF unchanged; scan check and shift simulation 40,285 bits, 0 mismatches"
R49,da62ed0,dill_cfar,metal-only ECO round,,,,,,,"the generated patch (25 cells of 13 masters) under the metal-only mode: two registers took spare flops, then the round stopped at eco_patch_0 (sg13g2_or2_1), which no spare can take, as the mode is meant to"
R50,c31ba91,dill_cfar,bench,,,,,,,"the patch's bench, coverage and mutants on its RTL (signoff --only, -j 4): bench 17 of 17, lines 98.6%, branches 96.3%, mutants 27 of 30 and 19 of 20 with the known survivors; seven changes planted by hand in the new logic each failed the bench"
R51,c31ba91,both,sign-off of the ECO,0.458,0.000,0.104,0,0,167037,"make eco-change-dill_cfar and eco-signoff-dill_cfar in the repository: cfar_partition SIGNOFF PASS again in the copy (29 checks) and dill_cfar_eco SIGNOFF PASS (32 checks; frozen base_layers, ports, pins, pin order and outline unchanged, 0 cells added, removed, resized or moved, 37 nets rerouted; rebuilt 20 of 20 on the views of R48; crossings, goals, gatesim 24 of 24, mutants 27 of 30 and 19 of 20); 184.75 mW; record written"
R52,73f6710,dill_cfar,own checks of the ECO,0.179,0.000,0.060,,,,"make eco-own-checks-dill_cfar on R51's copy: scan check PASS with 1,525 top scan flops on the chains (three spares among them), shift simulation 40,285 bits 0 mismatches; flat timing every mode at both corners, new paths at least 4.950 ns of setup and 0.170 ns of hold; flat IR func 0.890 / 0.860%, shift 1.672 / 1.493%"
R53,69633f9,both,release,0.458,0.000,0.104,0,0,167037,"release 1.1 from a clean clone with an empty HOME, 68 minutes: make eco-change-dill_cfar rebuilt release 1.0.1's layouts (top 7_eco.def sha256 09ddcbd5), routed the change to the DEF of R51 (033f6092) and proved it equal to the changed RTL; make eco-signoff-dill_cfar ECO_SIGNOFF_ARGS=--release: cfar_partition SIGNOFF PASS (29 checks) and dill_cfar_eco SIGNOFF PASS (33 checks, record 17 of 17, rebuilt 20 of 20, frozen, goals, faults 3 of 3); make eco-own-checks-dill_cfar after a fast-forward to 73f6710 passed with R52's figures"
R54,64a420b,both,landing checks,,,,,,,"make check on a clean clone with an empty HOME: 19 passed, 0 failed, 34 minutes, with release 1.1's change applied in a copy as step 13"
R55,8fb1e72,dill_cfar,equivalence,,,,,,,"release 1.1's ECO netlist from R53 (7_eco.v of 69633f9 with its change, sha256 4ef714bf) against the mainline's folded RTL: eqcheck exit 0, EQUIVALENT, with scan_en held at 0"
R56,8fb1e72,both,power breakdown,,,,,,,"release 1.1's sign-off power runs of R53 split by group, unit and bank (runs/r56_power_breakdown.rst): partition 42.72 mW, flops' clock pins 27.05 mW (63%), clock tree 9.73 mW, logic 4.81, SRAMs 0.11; top's own 13.87 mW of 184.75 mW"
R57,ad34e64,both,global route to GDS,0.300,0.000,0.223,0,0,,"first layouts with the bank gates: the partition routed clean (tree stage setup +0.299 ns, register spread 0.098 ns, power 14.60 mW by sign-off's power check alone); the top's tree stage failed on its clock (register skew 0.928 ns, across the hierarchy 0.966 ns): the bank gates hung from leaves like registers (runs/r57_release_1_2_layout.rst)"
R58,71952f2,both,sign-off probes,0.144,0.000,0.107,0,0,,"top with the free-register head buffer and the chain behind its gate: tree stage skew 0.448 / 0.591 ns; setup into the partitions' scan_en (-0.28) and rst_n (-0.20) fixed by early drivers of the gates' test enable and reset-open term in the partition (view setup 3.99 to 3.17 ns, 4.61 to 3.72 ns); top timing checks PASS (--only slack,clocks,...); the partition's first whole sign-off stopped on a cell and a net of one name (gate_reset_0)"
R59,98c5706,both,own checks,0.170,0.000,0.037,0,0,,"flat timing: top domain 0.697 / 0.717 ns with the SRAMs over 0.6 ns, fixed by an ECO round that moved the first prefetch entry's gate up the tree (0.552 / 0.572 ns); hold cells 2.36% of the partition's cell area and 2.43% of the top's, over 2%: shift paths between gated branches"
R60,c7347ef,both,GDS,0.170,0.000,0.096,0,0,533092,"scan chains keep each gated bank together: hold cells 0.70% and 1.60%; a clock branch that tapped a tree net at the fanout limit fixed; partition final (sha256 ac088a46), utilization 58.3% placed and 59.8% final"
R61,c7347ef,cfar_partition,sign-off,0.416,0.000,0.100,0,0,533090,"whole sign-off with --record: SIGNOFF PASS, 29 checks; power 14.59 mW (1.1: 42.72), goal 34.2 PASS; mutants 26 of 30 and 18 of 20 (survivors 5, 7, 20, 28, 93, 95); coverage, gatesim 24 of 24"
R62,c7347ef,dill_cfar,ECO round and flat timing,0.369,0.000,0.101,0,0,,"the ECO round moved the output stream's bank gate one level up the top's tree: top domain 0.651 to 0.504 ns with the queue SRAMs; every flat timing check PASS"
R63,1f9c3e8,dill_cfar,GDS,0.415,0.000,0.064,0,0,,"top pins from release 1.1's LEF (97 had moved) and the input ports' first cells as in 1.1: the views' LEF equals 1.1's in size, pins, order and obstructions; antenna figures of 57 of 119 pins differ (92 with free pins, 65 with the pins alone)"
R64,2753e38,dill_cfar,views,,,,,,,"make views: Liberty, SDC, STIL and LEF of release 1.2; port check PASS on every view; STIL shift simulation 40,303 bits, 0 mismatches"
R65,260d232,dill_cfar,sign-off,,,,,,,"top sign-off stopped twice: a crossing entry for chains that ended on ring registers matched nothing after the bank-ordered stitch (entry removed), and the rtl check read the top's entry-gated unpacked arrays as a memory (made packed arrays)"
R66,e784d7e,dill_cfar,GDS,0.442,0.000,0.079,0,0,151551,"top again with the packed arrays: the tree stage's port budgets took a ring register as reference (magnitude port hold -1.33 ns) until read again after the branches; a repair buffer on both queue SRAMs' data pins left a global-route overflow of 1, taken out and its net repaired for slew; flat timing PASS in every mode (setup +0.369, hold +0.041 ns; top domain 0.484 / 0.506 ns, hierarchy 0.484 ns); hold cells 0.70% and 1.97%"
R67,260d232,dill_cfar,sign-off,0.410,0.000,0.077,0,0,151550,"whole sign-off with --record on the final top: 31 checks PASS, power 64.72 mW (1.1: 184.75), goal 147.8 PASS, mutants 27 of 30 and 19 of 20 (survivors 6, 8, 23, 90); failed crossings (the ring's update toggle now ends chain 0; entry added in 3945084 and seen to pass with --only crossings) and levels (the partition's run R61 predates the top's packed arrays, which its bench reads); both rerun in R69"
R71,6112dda,both,release 1.1 against 1.2,,,,,,,"tools/release_equiv.sh with SRAM wrappers that hold read data between reads: partition NOT-EQUIVALENT (a core reset released on a clock edge, where the gates are open in reset; bist_mode raised during a read before that SRAM's first read after a reset), top INCONCLUSIVE after 336 s; controls (each release against its own netlist) EQUIVALENT; a wrong enable fails against release 1.2's own RTL (hit_data at frame 1970)"
R68,98fc5eb,both,IR and own checks,0.369,0.000,0.041,,,,"make ir on the final layouts (27 minutes): func 1.25 x 64.72 mW: VDD 0.373%, VSS 0.361%; shift with every flop toggling and every gate open, 249.5 mW: 1.584%, 1.465%; busiest 20-cycle window (cycles 9 to 28, in the core reset where every gate is open) 178.1 mW: 0.544%, 0.551%; own checks on the same layouts: hold area 0.695% and 1.965%, equivalence of the routed and ECO netlists, planted-fault BIST runs on the RTL (27) and netlists (5), floorplan and stage-timing checks PASS"
R70,21757dd,both,landing checks,,,,,,,"make check on a clean clone with an empty HOME, beside the release run, 53 minutes: 18 passed, 1 failed (scan: its bad-input script looked for the window's flops on chain 1 only, which the bank-ordered chains no longer hold); with the script fixed at 6f17305 the scan step passes in the same clone"
R69,e0b0997,both,release,0.410,0.000,0.077,0,0,151550,"make release on a clean clone with an empty HOME: both layouts rebuilt to the DEFs of R60 and R66 (sha256 ac088a46 and c94d8610); cfar_partition SIGNOFF PASS (29 checks, record 16 of 16) and dill_cfar SIGNOFF PASS (33 checks, rebuilt 20 of 20, record 17 of 17, frozen 6 of 6, goals, faults 3 of 3) under the release bars; power 14.59 and 64.72 mW; the own checks that follow in the same run use the scan bad-input script that 6f17305 fixed"
R72,b6c6e2d,both,timing at 5.714 ns on release 1.2,-0.317,-62.124,0.041,,,,"release 1.2's final layouts (R60, R66) against the 5.714 ns constraints of b6c6e2d; sign-off timing group: partition setup -0.270 ns (52 of 9446 endpoints), top -0.226 ns (42 of 3812, the core reset into the partitions' rst_n against their release 1.2 views), min_period 6.032 ns on the partitions' clk, hold +0.127 and +0.077 ns; flat: 514 failing endpoints (lanes 336, variability index 128, queue reads 47, magnitude inputs 3), hold +0.041 ns; placed estimate partition -0.296 ns, top -0.405 ns; scripts/timing_record.tcl, timing_record.py, placed_estimate.tcl"
R73,d58302c,dill_cfar,top hold cells of release 1.2,,,0.111,,,151551,"scripts/hold_cells.py on R66's final top, flat with both levels' parasitics, e0b0997's 6.4 ns constraints, four modes at both corners: 282 hold cells (2977.4 um2, 1.965%) in 187 chains; queue SRAM inputs 181 cells (1.198%), magnitude ports 35 (0.377%, 32 of them the ports' first cells from release 1.1), scan_in into u_part3 18 (0.145%), gated branches and other top paths 48 (0.244%); 95 cells (0.86%) needed by the final timing; 185 added or resized at the route stage, where the SRAM clock pins were estimated 0.08 ns late; without hold repair at global route about 1.13%"
R74,f53c27d,both,planted-fault BIST runs on the RTL,,,,,,,"make bist-faults: 27 of 27 runs as expected (the RTL is release 1.2's)"
R75,8b12810,both,GDS and ECO round,0.058,0.000,0.087,0,0,563291,"layouts of release 2.0 at 5.714 ns (runs/r75_release_2_0_layout.rst): partition placed +0.159, tree +0.037, extracted setup +0.058 / hold +0.087 ns, utilization 59.0% placed and 62.3% final, hold cells 0.34%; views' rst_n and scan_en setup 2.47 and 0.13 ns (1.2: 3.83 and 3.47); top extracted +0.015 / +0.066 ns, hold +0.076 after one repair round, hold cells 0.83% by the flow's count, utilization outside the partitions 34.2%; ECO round without an edit (two edits for the queue reads widened the top domain to 0.607 and 0.631 ns); no router violation or antenna at either level"
R76,d21ab2d,cfar_partition,sign-off,0.082,0.000,0.123,0,0,563291,"whole sign-off with --record: SIGNOFF PASS, 29 checks; period 5.714 ns (goal PASS), power 17.62 mW on the workload at 5.714 ns (1.2: 14.59 at 6.4), goal 34.2 PASS; mutants 26 of 30 and 18 of 20; drc, lvs, antenna, IR (VSS 0.057%) PASS"
R77,204e085,both,timing record repeated,0.015,0.000,,,,,"make timing-record on R75's layouts (runs/r77_timing_record_release_2_0.rst): no failing endpoint; flat func worst classes lanes +0.105, variability index +0.077, line buffer +0.058, queue +0.015, top ports +0.192, partition interface +0.139 ns; no hold path under 0.05 ns"
R78,d8792b7,both,own checks and views,0.016,0.000,0.076,,,,"make views (port check PASS on every view, hand-off SDC PASS, STIL shift simulation 40,303 bits 0 mismatches); make own-checks: flat setup +0.016 (queue bank 0 read), hold +0.076, clock-gate enables +0.503 / +0.377 ns, skew top 0.484 (0.540 with SRAMs), partition 0.093 (0.449), hierarchy 0.590 ns, hold cells partition 0.677% and top 1.321% (1.2: 0.695% and 1.965%), magnitude inputs +0.618 ns, TopMetal2 spacing PASS, LEF equal to 1.2's but for the antenna figures of 91 of 119 pins; make equiv, equiv-final, equiv-eco-dill_cfar exit 0; make bist-faults-netlist 5 of 5"
R79,d8792b7,dill_cfar,sign-off,0.051,0.000,0.077,0,0,150964,"whole sign-off with --record on R75's top: 31 checks PASS, period 5.714 ns (goal PASS), power 77.64 mW on the workload (1.2: 64.72 at 6.4), goal 147.8 PASS, mutants 28 of 30 and 19 of 20, drc, lvs, antenna, IR PASS; crossings failed on an entry that the new stitch left matching nothing (chain 0 no longer ends on the ring's update toggle), and frozen refused the round without an edit as its own start; the entry and the frozen table were taken out at eee1f4c, where signoff --only crossings,frozen gives crossings PASS and frozen N/A"
R80,6e160ef,dill_cfar,BIST handshake timing,,,,,,,"make bist-timing: the bench's bist run at 5.714 ns with the BIST probe, 68,547 cycles, BENCH PASS"
R81,622a98e,both,IR,,,,,,,"make ir on R75's layouts at 5.714 ns (28 minutes; uncommitted changes were documents only): func 1.25 x 77.64 mW = 97.0 mW: VDD 0.441%, VSS 0.430%; shift with every flop toggling and every gate open, 256.0 mW: 1.502%, 1.572%; busiest 20-cycle window (the core reset at the start, cycles 9 to 28, 224.1 mW): 0.669%, 0.682%; limit 2%"
R83,eee1f4c,both,landing checks,,,,,,,"make check (.ci/run) on a clean clone of eee1f4c with an empty HOME, beside the release run: 18 of 19 steps passed; the floorplan step failed its stage check on the top's placed estimate (-0.344 ns against -0.29 ns, the queue reads at ideal clocks); 7d8dccd times them with the planned advance, and make 3_place-dill_cfar floorplan-check in the same clone gave the same placement (MD5 700a3683) and PASS (+0.016 ns)"
R82,7d8dccd,both,release,0.051,0.000,0.077,0,0,150964,"make release on a clean clone with an empty HOME: layouts built at eee1f4c, then make release at 7d8dccd (the top's placement stage again, the same database); both layouts equal to R75's DEFs (MD5 260a5ae3 partition, d9ebd544 top 7_eco); cfar_partition SIGNOFF PASS (29 checks) and dill_cfar SIGNOFF PASS (32 checks, views rebuilt equal to the committed ones, record of figures, goals incl. period 5.714 ns and power) under the release bars; signoff lock PASS in the project's checkout; the own checks, scan checks, equivalence of the final and ECO netlists, planted-fault runs on the routed netlists and flat IR of make signoff's last step pass (make exit 0)"
R84,6234d37,dill_cfar,ECO round,0.067,0.000,0.077,0,0,,"top layout with 6234d37's RTL and the read registers on sg13g2_sdfbbp_1 (flow uncommitted, as db52b0e): placed estimate of the queue reads +0.121 ns (2.0: +0.016); flat func slow (R85) queue reads +0.215 / +0.089 ns, top domain with SRAMs 0.607 ns (FAIL 0.6): the output stage's gated bank behind a sg13g2_buf_2 level 0.19 ns past the mean; 6,921 cells"
R85,6234d37,both,flat timing,0.058,0.000,,,,,"flat timing func and bist at the slow and fast corners on R84: setup +0.058 ns (partition line buffer), skew top with SRAMs 0.607 ns FAIL"
R86,6234d37,dill_cfar,ECO round,0.038,0.000,0.074,0,0,,"top tree of sg13g2_buf_8 and sg13g2_buf_16, queue SRAMs 0.33 ns ahead, read chain of sg13g2_buf_1 aimed 0.12 ns past the mean (flow uncommitted): flat queue reads +0.185 / +0.128 ns, top with SRAMs 0.567 ns (bank 0's chain overshot); 6,888 cells"
R87,903117a,dill_cfar,ECO round,0.046,0.000,0.074,0,0,,"final handshake RTL (30 more flops on ring_clk): flat queue reads +0.052 / +0.056 ns, top with SRAMs 0.485 ns; the read registers only 0.43 ns after their SRAMs, since the registers' mean moved 0.13 ns from estimates to extracted wires; placed setup -0.275 ns at u_part3/rst_n, inside the stage's 5%"
R88,903117a,dill_cfar,ECO round,0.081,0.000,0.074,0,0,,"read registers aimed 0.51 ns after their own SRAM on estimates: flat queue reads +0.133 / +0.166 ns, top with SRAMs 0.554 ns; 6,937 cells"
R89,903117a,dill_cfar,ECO round,,,,0,0,,"aim 0.50 ns with the last chain buffer's size chosen: flat queue reads +0.144 / +0.149 ns, top with SRAMs 0.551 ns"
R90,903117a,dill_cfar,ECO round,,,,0,0,,"aim 0.50 ns, an overshooting chain buffer taken out and the last one moved away from the gate: flat queue reads +0.131 / +0.094 ns (bank 1 0.474 ns after its SRAM flat against 0.495 ns estimated), top with SRAMs 0.524 ns"
R91,903117a,dill_cfar,ECO round,0.081,0.000,0.074,0,0,,"aim 0.53 ns: flat queue reads +0.133 / +0.166 ns, top with SRAMs 0.554 ns"
R92,903117a,dill_cfar,ECO round,0.082,0.000,0.074,0,0,,"aim 0.515 ns with the moved buffer: flat queue reads +0.187 / +0.097 ns, top with SRAMs 0.574 ns; the moved buffers read 0.05 ns off once routed, so moving was dropped"
R93,903117a,dill_cfar,ECO round,,,,0,0,,"aim 0.515 ns, every chain buffer's size chosen on estimates (two buffers each, 0.528 / 0.546 ns); the same layout as R94"
R94,903117a,dill_cfar,ECO round,0.081,0.000,0.074,0,0,,"route stage checks each bank's read registers on the extracted wires (0.525 / 0.533 ns after their SRAMs, inside 0.48-0.545, no change): flat queue reads +0.144 / +0.149 ns, top with SRAMs 0.551 ns (bank 1's latest register 0.551 ns after bank 0's SRAM)"
R95,903117a,dill_cfar,route,,,,0,0,,"band's high end on the latest read register against the earlier SRAM, 0.54 ns: bank 1's sizes alone missed it and one buffer out left it at 0.461 ns on the extracted wires; not timed flat"
R96,31f3a18,dill_cfar,ECO round,0.081,0.000,0.074,0,0,156233,"final top of release 2.1 (flow of 31f3a18, RTL 903117a): route stage sized bank 1's read chain to two sg13g2_buf_8 (0.527 / 0.544 ns), bank 0 unchanged (0.531 / 0.534 ns); flat func slow queue reads +0.150 / +0.145 ns, top with SRAMs 0.544 ns, top registers 0.513 ns; route setup +0.145, hold +0.075; 0 router violations, 0 antennas; cells synthesized 4,273, placed 5,762, final 6,937; utilization outside the partitions 34.35%; partition unchanged (R75's DEF, MD5 260a5ae3)"
R97,31f3a18,both,own checks,0.058,0.000,0.075,,,,"on R96: flat timing all four modes slow/fast PASS (setup +0.058 ns line buffer, hold +0.075 ns, gating +0.503 / +0.339 ns, skew top 0.513 / 0.544 with SRAMs, hierarchy 0.513, partitions 0.093 / 0.449); hold cells partition 0.677%, top 1.402%; TopMetal2 spacing PASS; timing record: queue +0.145, lanes +0.105, VI +0.077, line buffer +0.058, top ports +0.191, partition interface +0.186 ns, no failing endpoint; equivalence of synthesized, routed and ECO netlists, both levels, eqcheck exit 0; make views: port check PASS on every Liberty view (rst_n also against ring_clk), hand-off SDC PASS, STIL shift simulation PASS; LEF against 2.0's: size, pins, order, shapes, vias, obstructions equal, antenna figures of 91 of 119 pins moved; scan check with the new STIL PASS (after bd1218d)"
R98,c12c60d,dill_cfar,bench,,,,,,,"make handshake-bench handshake-bench-bad handshake-bench-plants: on 903117a's RTL 611 scenarios, 33,307 captures, 33,055 shown, 203 dropped at a core reset (103 would break rule (a)), 44 at a ring reset, 0 errors, BENCH PASS; first new word by the 11th ring_clk edge after the later of release and restart (2.0: 9th); release 2.0's RTL: 104 rule (a) violations, BENCH FAIL as it must; 8 planted faults each fail"
R99,2c862ac,dill_cfar,bench,,,,,,,"planted-fault BIST runs 27 of 27 on the RTL and 5 of 5 on the routed netlists of R96; make gating-lockstep (release 2.0's copy against 1.1) 12 of 12 equal; the working tree's top against 1.1: 10 of 12, ring_out differs in reset_core (15) and reset_xfer (79) by the deferred showing; make lockstep-2-0: 24 of 24 runs PASS, 150 differing checks in 11 named differences (status word shown two ring edges later), 0 unexplained; the bad input fails as it must"
R101,2c862ac,dill_cfar,bench,,,,,,,"make bist-timing (bench bist with the BIST probe) on the RTL: BENCH PASS, 68,547 cycles"
R102,c2851bc,both,IR,,,,,,,"make ir in the project's checkout stopped in its first step: the peak-window search reads make signoff's own power output of the same layout (build/signoff/dill_cfar.full), which held release 2.0's; rerun as R104"
R100,3800a27,both,sign-off,0.174,0.000,0.075,0,0,156233,"signoff run of both levels on the layouts of R96 (partition R75's), not under the release bars: cfar_partition SIGNOFF PASS (30 checks; setup +0.082, hold +0.123 ns, power 17.62 mW, mutants 26 of 30 and 18 of 20); dill_cfar failed crossings (the status crossing's entry still named status_ring_q, fixed at 3800a27, --only crossings 11 of 11), levels (its partition report was another run's) and record (figures of release 2.0; renewed by --only placement,routing,slack,exceptions,constrained,size,power --record at c2851bc); all other checks PASS: setup +0.174 ns, hold +0.075 ns, power 78.39 mW, mutants 28 of 30 and 19 of 20, period and power goals"
R104,c2851bc,both,IR,,,,,,,"make ir on the layouts of R96 and R75 (DEF MD5 3c356dd8, 260a5ae3), with R100's sign-off power output as make signoff's (23 minutes; uncommitted changes were documents only): func 1.25 x 78.39 mW = 98.0 mW: VDD 0.492%, VSS 0.478%; shift 257.2 mW: 1.528%, 1.457%; busiest 20-cycle window (core reset, cycles 9 to 28, 224.8 mW): 0.706%, 0.723%; limit 2%"
R105,c4f7a64,both,landing checks,,,,,,,"make check (.ci/run) on a clean clone of c4f7a64 with an empty HOME, beside the release run: 21 of 21 steps passed in 60 minutes (bench 1708 s, lockstep-2 359 s, handshake 291 s, layout 291 s, views 255 s, own checks 290 s)"
R103,c2851bc,both,release,0.174,0.000,0.075,0,0,156233,"make release on a clean clone of c2851bc with an empty build folder and an empty HOME: partition rebuilt to R75's DEF (MD5 260a5ae3), top to R96's (7_eco MD5 3c356dd8); cfar_partition SIGNOFF PASS (29 checks; setup +0.082, hold +0.123 ns, 17.62 mW) and dill_cfar SIGNOFF PASS (32 checks: views rebuilt equal to the committed ones, record 17 of 17, goals incl. period 5.714 ns and power, setup +0.174, hold +0.075 ns, 78.39 mW) under the release bars; the own checks, scan checks, equivalence of the final and ECO netlists, planted-fault runs on the routed netlists and flat IR of make signoff's last step pass (make exit 0); excerpt runs/r103_release_2_1_signoff.rst"
R106,c2851bc,both,result tables,,,,,,,"in R103's clone, on its layouts and own checks: make bist-timing (BENCH PASS), make bist-faults (27 of 27 planted-fault runs on the RTL as expected) and make flat-ports (port slacks of the flat design, every mode and corner), for the result tables of doc/results"
R107,6ad96de,both,landing checks,,,,,,,"make check (.ci/run) on a clean clone of 6ad96de with an empty build folder and an empty HOME, on a new machine: 21 of 21 steps passed in 96 minutes (bench 2704 s, lockstep-2 602 s, handshake 422 s, layout 500 s, views 401 s, own checks 474 s); layouts rebuilt to the DEFs of R75 (260a5ae3) and R96 (7_eco 3c356dd8)"
R108,c7af483,both,ECO round,0.081,0.000,0.074,0,0,156233,"release 2.1 rebuilt from c2851bc's flow in the session's build folder (DEFs 260a5ae3 and 3c356dd8, equal to R75 and R96) as release 3.0's reference: partition floorplan 497,749.8 um2 of cells and 197,954 um2 of SRAMs (56.95%); top route log with the crosstalk warning on ring_rst_n (0.70 of the supply, 2 nets); wire partition 1,809,584 um, top 721,556 um"
R109,9e287b1,both,global route,,,,,,,"outline candidates, each in its own checkout and build folder, top at 4 threads: A (SRAMs back to back, spine 302.40, die 5,570,244 um2) placed +0.090 ns, overflow 449/250/0, routed with 0 violations; B (side by side, spine 189.00, 5,262,105 um2) placed -0.208 ns, overflow 5,723/2,785/1,592, not routed; C (side by side, spine 170.10, 5,205,617 um2) placed -0.421 ns, overflow 7,571/3,978/2,822, not routed; A chosen"
R110,5a1ca92,both,ECO round,0.056,0.000,0.075,0,0,,"outline A, line-buffer read registers on sg13g2_sdfbbp_1, quiet south port nets at 3x spacing (flow of 5a1ca92 before its commit): first global route overflow 1 on a repair buffer's net into both queue SRAMs, cleared by removing it; route setup +0.113 / hold +0.076; crosstalk warnings 0.75 (ring_rst_n) and 0.68 (scan_mode); ring_rst_n coupling 36 fF against 55 fF to ground"
R111,5a1ca92,dill_cfar,route,,,,0,0,,"quiet nets at 2 um spacing: the router wrote 29,552 um of 351 nets as taper, ring_rst_n at the least spacing (61 fF coupling); warnings 0.73 and 0.67; route setup +0.125"
R112,5a1ca92,both,own checks,0.078,0.000,0.075,0,0,,"quiet nets at 5x spacing (ring_rst_n 18 fF, scan_mode 15 fF coupling); warnings 0.73 and 0.64; eco setup +0.031; flat: line buffer +0.078 ns, top with SRAMs 0.571 ns (one SRAM 0.39 ns ahead), partition with SRAMs 0.488 ns; views port check and flat check stopped on 64 tie drivers whose nets shared their names; scan definitions of 2.1 differ from the new chains (views not yet written); equivalence of the last netlists and the ECO netlist exit 0"
R113,5a1ca92,dill_cfar,ECO round,,,,0,0,,"5x spacing with the quiet nets on Metal4-Metal5 and the other 24 south port nets on Metal1-Metal3 by the router's own per-net layers: quiet nets' coupling under 1 fF, warning still 0.63 on scan_mode; first adjustment overflow 1,418; the ECO round's start timing stopped on A_ADDR[3] of bank 1 at 0.63 ns slew (limit 0.60); dropped"
R114,5a1ca92,dill_cfar,timing,,,,,,,"sessions on R111's routed database: the warning goes away with the quiet nets' coupling scaled to a quarter, and with their drivers sg13g2_buf_8 or sg13g2_buf_16 instead of sg13g2_buf_4; wire resistance scaled to a third or coupling to a half leave it"
R115,4b9ea96,both,own checks,0.011,0.000,0.075,0,0,,"partition SRAMs 0.42 ns ahead, top queue SRAMs 0.30 ns ahead, tie nets named apart, port budgets read with the ring clock mux held (the tree stage had stopped at mag_tready -1.46 ns with a ring register as reference), slew repaired on the extracted wires (A_BIST_EN at 0.610 ns; slew repair on global routes with 15% overflowed by 1 and was dropped): DEFs 1c9092d3 / 579ca8b1; route setup -0.000 / hold +0.075; flat setup +0.011 (partition interface), hold +0.075, line buffer +0.240, queue +0.122, top ports +0.098, spreads top 0.464 / 0.533, partition 0.115 / 0.580, hierarchy 0.464"
R116,4b9ea96,cfar_partition,route,,,,0,0,,"partition SRAMs 0.40 ns ahead: the route stage ended with A_DIN[29] of g_sram[2] and g_sram[3] at 0.80 ns slew (limit 0.60); back to 0.42 ns"
R117,25ce04c,both,views,-0.000,0.000,0.074,0,0,,"R115's layout rebuilt from the committed flow (DEFs 1c9092d3 and 579ca8b1); make views with the port check PASS, make lef-dropin PASS (91 of 119 pins with moved antenna figures), make scan-check PASS"
R118,25ce04c,both,release,,,,0,0,,"make release on a clean clone of 25ce04c with an empty build folder and an empty HOME, beside R120: layouts rebuilt to R117's DEFs (1c9092d3, 579ca8b1); cfar_partition 28 checks passed and record failed (figures of release 2.1: cell, core and die area, setup +0.250 against +0.082, wire), so the top's run did not start; SIGNOFF FAIL"
R119,25ce04c,both,sign-off,0.024,0.000,0.075,0,0,157608,"in R118's clone: signoff --record on the partition (--only placement, routing, slack: 3 passed, 7 figures written) and a whole top run with --record: 30 checks passed, levels failed on the partition's FAIL report, 15 figures written; top setup +0.024, hold +0.075 ns, power 78.94 mW, energy a frame 147.80 uJ, IR 0.25%, mutants 28 of 30 and 19 of 20, die-area goals PASS; partition (R118's run) setup +0.250, hold +0.127 ns, 17.76 mW, 33.25 uJ, mutants 26 of 30 and 16 of 20; records committed at 99aa5e1"
R120,25ce04c,both,landing checks,,,,,,,"make check (.ci/run) on a clean clone of 25ce04c with an empty HOME, beside R118: 20 of 21 steps passed (bench 2830 s, layout 654 s, views 436 s); own checks failed on the LEF check's good input that expected the views' LEF to equal release 2.1's; fixed at 99aa5e1 and the own checks run again in that clone: PASS (hold cells partition 0.649%, top 1.993%)"
R121,25ce04c,both,IR,,,,,,,"in R118's clone on R119's sign-off outputs: make ir (workload on the final netlists in 21.9 minutes, busiest windows, flat IR in func, shift and the peak window), own checks (all but the LEF check's stale good input, fixed at 99aa5e1), make flat-ports, bist-timing and bist-faults (27 of 27) for the result tables of doc/results"
R123,99aa5e1,dill_cfar,hold cells,,,,,,,"make hold-cells on the layouts of R117 in the project's checkout (script's top modules with u_reset_status added): 339 hold cells in 303 chains, 1.993% of the top's cell area; 140 cells (0.680%) between partition pins and u_hit_collector, where flat hold is +0.209 ns without them; port mag_* 35 cells (-0.093 ns without), collector to queue SRAM inputs 25 (-0.227 ns), scan ports to partition pins 18 (-0.250 ns)"
R122,99aa5e1,both,release,0.024,0.000,0.075,0,0,157608,"make release on a clean clone of 99aa5e1 with an empty build folder and an empty HOME: layouts rebuilt to R117's DEFs (1c9092d3, 579ca8b1); cfar_partition SIGNOFF PASS (29 checks) and dill_cfar SIGNOFF PASS (32 checks) under the release bars"
R124,2d9b10f,both,own checks,0.011,0.000,0.075,0,0,,"release 3.0's layouts rebuilt to their DEFs (1c9092d3, 579ca8b1) in a clean clone of 2d9b10f, timed flat with the hierarchy item over every sink: 0.758 ns in func and bist slow, 0.329 ns fast (registers only 0.464 and 0.215 ns); the new bad input (one line-buffer SRAM clocked through three delay cells) fails it (runs/r124_tap_ring_mend.rst)"
R125,c0ed6cd,dill_cfar,benches,,,,,,,"make tap-bench PASS (mag_tready falls 4 core cycles after the Update-DR fall with tap_tck stopped, low 2,595 cycles, done 2,580 core cycles plus 5 tap_tck edges after the first that samples the core's done, 14.94 us); make tap-bench-bad PASS (release 3.0's TAP fails 5 of 6 scenarios); make ring-bench PASS at 5.714, 8 and 10 ns (20 of 20 updates committed each); make ring-bench-bad PASS (release 3.0: edge 3 0 of 8, edge 4 4 of 8 at 5.714 ns)"
R126,c0ed6cd,dill_cfar,ECO round,0.050,0.000,0.075,0,0,157334,"the mended top synthesized (4,285 cells) and laid out with release 3.0's flow and partition; flat: top registers 0.655 ns (limit 0.6), the reset registers' branch and bank 0's, tapped 1,120 and 1,270 um away, 0.14 and 0.10 ns earlier than the tree stage's estimates; hierarchy 0.725 ns"
R127,c0ed6cd,dill_cfar,ECO round,-0.231,,0.074,0,0,,"with the tree stage's reset_tap_distance and sram_tap_distance at 400 and 500 um in the working tree (not committed): bank 0 0.37 ns ahead at the tree stage, route stage setup -0.231 ns on 4 endpoints and 3 capacitance misses; dropped"
R128,87bc9cc,dill_cfar,ECO round,0.049,0.000,0.075,0,0,,"ECO round on R126: reset branch buffers resized, a buf_2 before bank 0's clock pins, bank 0's read gate buffer down a size; flat top registers and SRAMs 0.579 ns, hierarchy 0.721 ns, queue reads +0.083 ns (target +0.10)"
R129,87bc9cc,dill_cfar,ECO round,0.050,0.000,0.075,0,0,,"edit list of 4104545 without its gate move (bank 0's far clock buffer up to buf_16 as well): queue reads +0.118 ns, top registers and SRAMs 0.595 ns (target 0.55), the output stream's registers latest at 2.218 ns"
R130,4104545,dill_cfar,ECO round,0.050,0.000,0.075,0,0,158689,"the output stream's gate one level up the tree as well: flat top registers 0.498 ns, with the queue SRAMs 0.534 ns, hierarchy with every sink 0.661 ns (fast 0.277 ns), queue reads +0.114 ns, partition interface +0.050, top ports +0.188; hold cells 1.962%; 7,240 cells; 0 router and antenna violations"
R131,4104545,dill_cfar,views,,,,,,,"make views on R130's layout in the project's checkout: view check PASS at all six Liberty views (878 and 876 port figures), its bad inputs fail; LEF size, pins, shapes and obstructions equal release 3.0's, antenna figures new on 92 of 119 pins (83 against release 2.1's, make lef-dropin PASS); STIL 8 chains of 2,458 to 2,459 cells, shift simulation PASS; committed at 8f6f83f"
R132,4104545,both,sign-off,0.047,0.000,0.074,0,0,158689,"in the project's checkout on R130's layouts: cfar_partition whole run SIGNOFF PASS (30 checks, record 16/16, figures equal to release 3.0's: setup +0.250, hold +0.127, 17.76 mW); top --record with --only size, placement, routing, slack, exceptions, constrained (6 passed; 580 excepted endpoints against 612 recorded) and then --only power (79.06 mW); committed at ceb66bc and 414e37a"
R135,414e37a,dill_cfar,bench,,,,,,,"top mutant 8 of sign-off's draw (u_config_ring.update_held_q stuck at 0) planted by hand in a scratch copy: make ring-bench-5.714 fails (update_after_ring_reset: 0 commits by 20 core cycles after the update edge, edge 3), as the ring_guard_drops_update fault does"
R136,24ca235,dill_cfar,lockstep,,,,,,,"make lockstep-2-0 lockstep-2-0-bad in the project's checkout, both copies with the top's TAP: 24 of 24 runs PASS, 22 differences on ring_out in reset_core and reset_xfer, each named; the planted wrong change fails as it must. At ceb66bc, with release 2.0's TAP on its side, bist and reset_tap had failed with 127 and 29 unexplained differences (R134)"
R134,ceb66bc,both,landing checks,,,,,,,"make check on a clean clone of ceb66bc with an empty HOME, beside R133: 22 of 23 steps passed in 115 minutes (bench 3077 s with mutants: partition 26 of 30 and 18 of 20, top 27 of 30 and 19 of 20; tap-bench 22 s, ring-bench 131 s; layout rebuilt to DEFs 1c9092d3 and 759107cd); lockstep-2 failed on the TAP's intended differences from release 2.0 (bist 127, reset_tap 29 unexplained), mended at 24ca235 (R136)"
R133,ceb66bc,both,release,,,,,,,"make release on a clean clone of ceb66bc with an empty build folder and an empty HOME: layouts rebuilt to DEFs 1c9092d3 and 759107cd, views rebuilt; cfar_partition SIGNOFF PASS under the release bars (29 checks); the top's run was stopped once R137 had shown its crossing item failing, so the own checks and flat IR of the release target did not run"
R137,24ca235,dill_cfar,sign-off,0.047,0.000,0.074,0,0,158689,"whole top run with --release in the project's checkout on R130's layout and R131's views: SIGNOFF FAIL, 32 checks passed (faults 6 of 6, record 17 of 17, levels, goals), crossings failed on one path, u_config_ring.shadow_q[11] (ring_clk) to scan_out[1] in func and bist, where the stitched chain 1 ends"
R139,ceb66bc,dill_cfar,bench,,,,,,,"make bist-timing in R133's clone: the bench's bist run with the BIST probe (four BISTs, the update now logged on the falling edge of tap_tck), BENCH PASS; its events give the BIST timing table"
R138,af526e8,dill_cfar,sign-off,0.047,0.000,0.074,0,0,158689,"whole top run with --release in the project's checkout at af526e8 on R130's layout (DEF 759107cd, rebuilt identically in R133 and R134) and R131's views, with the partition's whole run of R132: SIGNOFF PASS, 33 checks (crossings 12 of 12 with the scan_out entry, faults 6 of 6 with the three new plants, record 17 of 17, rebuilt views equal, goals 5 of 5); mutants 27 of 30 and 19 of 20, survivors 8, 9, 23 and 90"
R140,966ada9,dill_cfar,ECO round,0.016,0.000,0.032,0,0,,"first hold-cell list (in the working tree, not committed): all 114 cells of the 90 chains with at least 0.10 ns of flat hold slack without them, between top registers or into the queue's SRAM inputs, removed in the top's ECO round on R130's start; routed clean, but five queue SRAM pins over the 0.6 ns slew limit (bank 0 A_DIN[32] 1.23 ns, bank 1 A_DIN[25] 0.84, A_ADDR[7] 0.73, A_DIN[19] 0.69, bank 0 A_BIST_ADDR[5] 0.67); the round's own timing on the partitions' views"
R141,fce6f50,dill_cfar,ECO round,0.049,0.000,0.075,0,0,157987,"the list keeps the cell that drives each SRAM pin: 92 cells of 74 chains removed; no router, antenna or placement violation, no slew miss; netlist equal to the RTL (make equiv-eco-dill_cfar); flat (make flat-timing): setup +0.049 ns, hold +0.075 ns in every mode, top registers 0.485 ns, with queue SRAMs 0.518 ns, hierarchy 0.659 / 0.276 ns; make hold-cells: 222 cells in 178 chains, 1.526% of the top's cell area; make timing-record: queue +0.115, top ports +0.191, partition interface +0.050 ns, other classes as R130; make flat-ports; final netlist 7,148 cells, utilization outside the partitions 36.49%; crosstalk check as R130 (route stage only); picture drawn from the GDS"
R142,fce6f50,dill_cfar,views,,,,,,,"make views on R141's layout in the project's checkout: view check PASS at all six Liberty views, its bad inputs fail; LEF and STIL unchanged; Liberty tables move by up to 13 ps at the slow corner, 8 ps typical, 5 ps fast but one row of det_tdata[28]'s late clock to output (31 ps less); SDC port figures by 3 ps at most; scan shift simulation PASS"
R143,1acda0e,dill_cfar,sign-off,0.047,0.000,0.074,0,0,157987,"whole top run with --release in the project's checkout on R141's layout and R142's views, with the partition's whole run of R132: SIGNOFF PASS, 33 checks (faults 6 of 6, record 17 of 17 against the record that R144 renewed during the run, committed as 1f69f3a; mutants 27 of 30 and 19 of 20 with survivors 8, 9, 23 and 90 as in R138), 54 minutes"
R144,1acda0e,dill_cfar,sign-off,0.047,0.000,0.074,0,0,157987,"signoff --record in the project's checkout on R141's layout (--only size, placement, routing, power, slack, constrained, exceptions, record): 7 passed, 13 figures written: cell area 157,987 um2, wire 732,663 um, setup +0.046755 ns, hold +0.074286 ns, 79.0561 mW"
R145,327c02c,both,IR,,,,,,,"make ir in the project's checkout on R141's top and the partition of R117 (DEFs a3fa24e9 and 1c9092d3), with R143's sign-off outputs: workload on the final netlists in 22.6 minutes, 14 busiest windows, flat IR: 1.25 x workload 98.8 mW VDD 0.462% VSS 0.522%; shift 263.6 mW 1.353% / 1.424%; peak window 224.2 mW 0.694% / 0.749%; limit 2%; 49 minutes"
