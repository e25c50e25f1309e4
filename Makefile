# Dill-CFAR build: synthesis, layout stages, equivalence and sign-off runs
include tools/tools.mk
include tools/views.mk
include tools/eco.mk
include tests/handshake/handshake.mk
include tests/ring_bench/ring_bench.mk
include tests/tap_bench/tap_bench.mk
include tests/release_2_0/lockstep.mk

LEVELS := cfar_partition dill_cfar
LANES_TRIAL := 2 3 4 5

.PHONY: all synth place route equiv equiv-final early bench counts lanes check model-check lane-bench xcheck floorplan-check scan-check
all: synth

# Synthesis
synth: $(addprefix synth-,$(LEVELS))
synth-%:
	$(call synth_recipe,$*,,)

# Cells of a netlist by kind: every instance, and logic cells with buffers, delay cells and ties aside
COUNT_CELLS = awk '/^ +[A-Za-z_][A-Za-z0-9_$$]* +[^ ]+ +\($$/ { all++; \
    if ($$1 ~ /^sg13g2_(buf|dlygate|tiehi|tielo)/) aside++; if ($$1 ~ /^(RM_IHPSG13|cfar_partition)/) blocks++ } \
    END { if (!all) exit 1; printf "%-48s cells %7d  logic cells %7d  macros and partitions %d\n", FILENAME, all, all - aside, blocks }'

counts: synth
	@for level in $(LEVELS); do $(COUNT_CELLS) build/$$level/synth/$$level.v; done

# Partition trials over the accepted lane counts, each in its own folder
lanes: $(addprefix lanes-,$(LANES_TRIAL))
	@for lanes in $(LANES_TRIAL); do $(COUNT_CELLS) build/cfar_partition/synth_lanes$$lanes/cfar_partition.v; done
lanes-%:
	$(call synth_recipe,cfar_partition,_lanes$*,$*)

# Layout stages, one level by LEVEL or both (partition, its abstract, then the top). The top is
# synthesized again once the partition's timing view exists, so its first stage runs that step
# itself after the abstract.
define stage_target
.PHONY: $(2)-$(1)
$(2)-$(1): $(if $(filter dill_cfar,$(1)),abstract) $(if $(3),$(3)-$(1),$(if $(filter dill_cfar,$(1)),,synth-$(1)))
	$(if $(3),,$(if $(filter dill_cfar,$(1)),@$$(MAKE) --no-print-directory synth-$(1)))
	$$(call layout_recipe,$(1),$(2),$(if $(3),build/$(1)/$(3).odb))
endef
$(foreach level,$(LEVELS),$(eval $(call stage_target,$(level),1_floorplan,)))
$(foreach level,$(LEVELS),$(eval $(call stage_target,$(level),2_pdn,1_floorplan)))
$(foreach level,$(LEVELS),$(eval $(call stage_target,$(level),3_place,2_pdn)))
$(eval $(call stage_target,cfar_partition,4_cts,3_place))
$(eval $(call stage_target,cfar_partition,5_route,4_cts))
$(eval $(call stage_target,cfar_partition,6_finish,5_route))
$(eval $(call stage_target,dill_cfar,4_cts,3_place))
$(eval $(call stage_target,dill_cfar,5_route,4_cts))
$(eval $(call stage_target,dill_cfar,6_finish,5_route))
.PHONY: route
route: 6_finish-cfar_partition 6_finish-dill_cfar

.PHONY: abstract $(addprefix abstract-,$(ABSTRACT_CORNERS))
abstract: $(addprefix abstract-,$(ABSTRACT_CORNERS))
$(addprefix abstract-,$(ABSTRACT_CORNERS)): abstract-%: 6_finish-cfar_partition
	$(call abstract_recipe,build/cfar_partition/6_final.odb,$*)

ifeq ($(LEVEL),)
place: 6_finish-cfar_partition abstract 3_place-dill_cfar
else
place: 3_place-$(LEVEL)
endif

# Equivalence of each synthesized netlist with the RTL
equiv: $(addprefix equiv-,$(LEVELS))
equiv-%: synth-%
	$(call equiv_recipe,$*,build/$*/synth/$*.v)
equiv-final: ; $(foreach level,$(EQUIV_LEVELS),$(call equiv_final_recipe,$(level)))

# Sign-off: constraints on the synthesized netlists (or, with EARLY_STAGE=3_place, on the placed
# layouts), and the bench on the RTL
EARLY_STAGE :=
early: $(addprefix early-,$(LEVELS))
ifeq ($(EARLY_STAGE),)
early-%: synth-%
	$(call early_recipe,$*,build/$*/synth/$*.v)
else
early-%: $(EARLY_STAGE)-%
	$(call early_recipe,$*,build/$*/$(EARLY_STAGE).def)
endif

bench: $(addprefix bench-,$(LEVELS))
bench-%:
	$(call bench_recipe,$*)

# Own checks
model-check:
	python3 model/test_model.py

lane-bench:
	$(call sim_recipe,cfar_lane_tb,tb/cfar_lane_tb.sv,,lane)

# Four-state run of the reset test: no control output may be unknown after reset
xcheck:
	$(call sim_recipe,dill_cfar_tb,tb/dill_cfar_tb.sv,+test=reset_all +period_ns=5.714,reset_all)

floorplan-check:
	python3 scripts/check_floorplan.py build/cfar_partition/3_place.def --settings flow/cfar_partition/settings.tcl
	python3 scripts/check_floorplan.py build/dill_cfar/3_place.def --settings flow/dill_cfar/settings.tcl \
	    --lef $(ABSTRACT_DIR)/cfar_partition.lef
	bash tests/check_floorplan_bad.sh
	python3 scripts/check_stage_timing.py placed build/cfar_partition/reports/3_place/summary.txt \
	    build/dill_cfar/reports/3_place/summary.txt
	python3 scripts/check_stage_timing.py routed build/cfar_partition/reports/5_route/summary.txt

# Scan chains of the routed levels: structure, the top's scan definitions as handed off against its
# netlists, a shift simulation through every chain (the top's driven by those definitions), and the
# bad inputs that each must fail
PART_SCAN := build/cfar_partition/scan
TOP_SCAN := build/dill_cfar/scan
PART_FINAL := build/cfar_partition/6_final.v
TOP_FINAL := build/dill_cfar/7_eco.v
scan-check:
	python3 scripts/scan_check.py $(PART_FINAL) $(PART_SCAN)/chains.txt
	python3 scripts/scan_check.py $(TOP_FINAL) $(TOP_SCAN)/chains.txt \
	    --partition-netlist $(PART_FINAL) --partition-chains $(PART_SCAN)/chains.txt --definitions $(SCAN_DEFINITIONS)
	python3 scripts/scan_shift_sim.py $(PART_FINAL) $(PART_SCAN)/chains.txt
	python3 scripts/scan_shift_sim.py $(TOP_FINAL) $(SCAN_DEFINITIONS) --partition-netlist $(PART_FINAL)
	python3 tests/scan/bad_inputs.py

# Own checks of the targets that sign-off doesn't measure, each with the bad inputs it must fail.
# Run once both levels are through 6_finish; make -k -j4 own-checks runs four timing sessions at once.
FLAT_TIMING_DIR := build/own_checks/flat_timing
FLAT_RUNS := $(foreach corner,slow fast,$(foreach mode,func bist capture shift,flat-timing-$(mode)-$(corner)))

.PHONY: own-checks hold-area-check hold-area-bad tm2-spacing-check tm2-spacing-bad flat-timing flat-timing-bad $(FLAT_RUNS) \
    lef-dropin lef-dropin-bad timing-record-bad hold-cells-bad crosstalk-check crosstalk-bad
own-checks: hold-area-check hold-area-bad tm2-spacing-check tm2-spacing-bad flat-timing flat-timing-bad \
    lef-dropin lef-dropin-bad timing-record-bad hold-cells-bad crosstalk-bad

hold-area-check:
	python3 scripts/check_hold_area.py
hold-area-bad:
	python3 tests/check_hold_area/bad_inputs.py

tm2-spacing-check:
	python3 scripts/check_tm2_spacing.py
tm2-spacing-bad:
	python3 tests/check_tm2_spacing/bad_inputs.py

# Crosstalk warnings of the layout's repairs: none may stand after routing at either level. The top
# still has them (signoff/pending), so the check stays outside the landing checks and its bad
# inputs run among them.
crosstalk-check:
	python3 tools/crosstalk_check.py \
	    --placed $(foreach level,$(LEVELS),build/$(level)/logs/3_place.log build/$(level)/logs/4_cts.log) \
	    --routed build/cfar_partition/logs/5_route.log build/dill_cfar/logs/5_route.log build/dill_cfar/logs/7_eco_round.log
crosstalk-bad:
	bash tools/crosstalk/bad_inputs.sh

# The views' LEF against release 2.1's on a moved outline: pins, their edges, order along each edge,
# layers and shape sizes equal, and the size, pin positions and moved antenna figures reported
lef-dropin:
	python3 scripts/lef_dropin.py $(VIEWS_DIR)/dill_cfar.lef --reference tests/lef_dropin/release_2_1.lef --macro dill_cfar \
	    --outline-moved --report $(VIEWS_DIR)/lef_dropin.rst
lef-dropin-bad:
	python3 tests/lef_dropin/bad_inputs.py

# The timing record: each level's failing and near-failing endpoints in every mode, setup at the
# slow corner and hold at the fast one, with depth and the cell, wire and clock split, by class
TIMING_RECORD_DIR := build/own_checks/timing_record
RECORD_RUNS := $(foreach level,dill_cfar cfar_partition,$(foreach mode,func bist capture shift,\
    $(foreach corner,slow fast,record-$(level)-$(mode)-$(corner))))
.PHONY: timing-record timing-record-bad $(RECORD_RUNS)
$(RECORD_RUNS): record-%:
	@mkdir -p $(TIMING_RECORD_DIR)
	LEVEL=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) CORNER=$(word 3,$(subst -, ,$*)) \
	    RECORD_DIR=$(TIMING_RECORD_DIR) sta -no_init -no_splash -exit scripts/timing_record.tcl \
	    > $(TIMING_RECORD_DIR)/$*.log 2>&1 || { tail -n 20 $(TIMING_RECORD_DIR)/$*.log; exit 1; }
timing-record: $(RECORD_RUNS)
	@for level in dill_cfar cfar_partition; do for mode in func bist capture shift; do \
	    python3 scripts/timing_record.py $(TIMING_RECORD_DIR)/$${level}_$${mode}_slow_setup.tsv \
	        > $(TIMING_RECORD_DIR)/classes_$${level}_$${mode}.rst || exit 1; done; \
	    python3 scripts/timing_record.py $(TIMING_RECORD_DIR)/$${level}_*_fast_hold.tsv \
	        > $(TIMING_RECORD_DIR)/classes_$${level}_hold.rst || exit 1; done
	@ls $(TIMING_RECORD_DIR)/classes_*.rst
timing-record-bad:
	python3 tests/timing_record/bad_inputs.py

# The top's hold cells by the paths they sit on, timed flat in every mode at both corners
.PHONY: hold-cells hold-cells-bad
hold-cells:
	python3 scripts/hold_cells.py --partition-netlist $(PART_FINAL) --partition-spef build/cfar_partition/5_route.spef
hold-cells-bad:
	python3 tests/hold_cells/bad_inputs.py

flat-timing: $(FLAT_RUNS)
FLAT_PATHS :=
$(FLAT_RUNS): flat-timing-%:
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) FLAT_TIMING_DIR=$(FLAT_TIMING_DIR) \
	    $(if $(FLAT_PATHS),PATHS=$(FLAT_PATHS)) sta -no_init -no_splash -exit scripts/flat_timing.tcl
flat-timing-bad:
	python3 tests/flat_timing/bad_inputs.py

# Figures of the result tables: port timing in the flat design (after flat-timing of the same mode
# and corner), and the BIST handshake's steps in the bench's bist run
FLAT_PORT_RUNS := $(subst flat-timing-,flat-ports-,$(FLAT_RUNS))
.PHONY: flat-ports bist-timing result-tables result-tables-bad $(FLAT_PORT_RUNS)
flat-ports: $(FLAT_PORT_RUNS)
$(FLAT_PORT_RUNS): flat-ports-%:
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) FLAT_TIMING_DIR=$(FLAT_TIMING_DIR) \
	    sta -no_init -no_splash -exit scripts/flat_ports.tcl
bist-timing:
	$(call sim_recipe,dill_cfar_tb,tb/dill_cfar_tb.sv scripts/bist_probe.sv,+test=bist +period_ns=5.714,bist_timing)

# Result tables of doc/results from the final runs, named in runs/runs.csv, for example
#   make result-tables RUNS="--commit C --partition-run R30 --top-run R31 --flat-run R32 --views-run R33 \
#       --bist-run R34 --faults-run R35 --faults-log LOG"
result-tables:
	python3 scripts/result_tables.py $(RUNS)
result-tables-bad:
	python3 tests/result_tables/bad_inputs.py

# Hand-off views of the top: GDS, netlist, LEF, Liberty and parasitics by corner, constraints by mode
# and corner, and the scan definitions, in build/views/dill_cfar. The text views are copied to
# views/dill_cfar, where they are committed. make -j4 views runs four sessions at a time.
VIEWS_DIR := build/views/dill_cfar
VIEWS_WORK := build/views/work
COMMITTED_VIEWS := views/dill_cfar
VIEW_MODES := func bist capture shift
HANDOFF_RUNS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(ABSTRACT_CORNERS),$(mode)_$(corner)))
SCAN_DEFINITIONS := $(COMMITTED_VIEWS)/dill_cfar.stil

# Liberty views by the modes that each serves, written in the first of them (the interface
# specification, Timing budgets, gives each port's clock by mode)
comma := ,
VIEW_KINDS := func_bist capture_shift
view_modes = $(subst _, ,$(1))
VIEW_RUNS := $(foreach kind,$(VIEW_KINDS),$(foreach corner,$(ABSTRACT_CORNERS),$(kind)-$(corner)))
FLAT_VIEW_RUNS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(ABSTRACT_CORNERS),$(mode)-$(corner)))
VIEW_PORTS = sta -no_init -no_splash -exit scripts/view_ports.tcl
PORTS_WORK := $(VIEWS_WORK)/ports
# The view (or mode) and corner of a views-timing-VIEW-CORNER or views-flat-MODE-CORNER target, and the
# modes that a view serves
vk = $(firstword $(subst -, ,$*))
vc = $(lastword $(subst -, ,$*))
vm = $(call view_modes,$(vk))

.PHONY: views views-build views-parasitics views-timing views-lef views-sdc views-scan views-check-bad \
    $(addprefix views-stitch-,$(ABSTRACT_CORNERS)) $(addprefix views-flat-,$(FLAT_VIEW_RUNS)) \
    $(addprefix views-timing-,$(VIEW_RUNS)) $(addprefix views-sdc-,$(HANDOFF_RUNS))
# In an ECO's copy the layout is the round's alone, so make views VIEWS_AFTER= there
VIEWS_AFTER := route abstract 7_eco-dill_cfar
views-parasitics: $(VIEWS_AFTER)
	$(call corner_spef_recipe,cfar_partition)
	$(call corner_spef_recipe,dill_cfar)

# Parasitics of the nets across the partition pins, joined to the copies' inside wire, by corner
$(addprefix views-stitch-,$(ABSTRACT_CORNERS)): views-stitch-%: views-parasitics
	@mkdir -p $(VIEWS_WORK)
	tclsh scripts/stitch_spef.tcl $(VIEWS_DIR)/cfar_partition_$*.spef $(VIEWS_DIR)/dill_cfar_$*.spef $(TOP_FINAL) \
	    $(VIEWS_WORK)/dill_cfar_$*_stitched.spef

# Port timing of the flat design in one mode at one corner, as a chip's timer sees the block
.SECONDEXPANSION:
$(addprefix views-flat-,$(FLAT_VIEW_RUNS)): views-flat-%: views-stitch-$$(lastword $$(subst -, ,$$*))
	@mkdir -p $(PORTS_WORK) build/dill_cfar/stamps
	@$(STAGE) build/dill_cfar/stamps/views_flat_$(subst -,_,$*) -i scripts/view_ports.tcl -i $(TOP_FINAL) -i $(PART_FINAL) \
	    -i $(VIEWS_DIR)/cfar_partition_$(vc).spef -i $(VIEWS_DIR)/dill_cfar_$(vc).spef \
	    -i $(VIEWS_WORK)/dill_cfar_$(vc)_stitched.spef -i constraints/dill_cfar/$(vk).sdc \
	    -o $(PORTS_WORK)/flat_$(subst -,_,$*).csv \
	    -- sh -c 'SIDE=flat MODE=$(vk) CORNER=$(vc) STITCHED_SPEF=$(VIEWS_WORK)/dill_cfar_$(vc)_stitched.spef \
	        OUT=$(PORTS_WORK)/flat_$(subst -,_,$*).csv $(VIEW_PORTS) > $(PORTS_WORK)/flat_$(subst -,_,$*).log 2>&1 \
	        || { tail -n 20 $(PORTS_WORK)/flat_$(subst -,_,$*).log; exit 1; }'

# A view of one kind at one corner: the writer's model, timed as the chip would time it in each mode
# that it serves; the tables that ask less than the flat design needs moved to its figures; then the
# view timed again and compared, which fails on any arc still optimistic by more than 1 ps
$(addprefix views-timing-,$(VIEW_RUNS)): views-timing-%: views-stitch-$$(lastword $$(subst -, ,$$*)) \
    $$(foreach mode,$$(call view_modes,$$(firstword $$(subst -, ,$$*))),views-flat-$$(mode)-$$(lastword $$(subst -, ,$$*)))
	$(call views_recipe,$(vk),$(vc),$(firstword $(vm)))
	scripts/view_fit.sh $(vk) $(vc) $(VIEWS_WORK)/dill_cfar_$(vk)_$(vc)_raw.lib $(VIEWS_DIR)/dill_cfar_$(vk)_$(vc).lib \
	    $(PORTS_WORK)
	$(call no_router_line,$(VIEWS_DIR)/dill_cfar_$(vk)_$(vc).lib)

views-lef: $(filter 7_eco-dill_cfar,$(VIEWS_AFTER))
	@mkdir -p $(VIEWS_DIR)
	$(call views_lef_recipe)

views-timing: $(addprefix views-timing-,$(VIEW_RUNS)) views-lef
	rm -f $(filter-out $(foreach run,$(VIEW_RUNS),$(VIEWS_DIR)/dill_cfar_$(subst -,_,$(run)).lib),$(wildcard $(VIEWS_DIR)/*.lib))
	python3 tests/views/check_bad.py

# Hand-off constraints of one mode and corner. The committed SDC is timed as it stands, then with
# each port reference reduced to its clock, and the difference in each port's slack gives the figure
# that replaces the reference; the hand-off SDC is then timed alone. All of it runs in OpenROAD, the
# sign-off's timer, because the router's session picked other reference registers (for clk in func
# at the slow corner) and so would give other figures.
HANDOFF_TIMING = env ABSTRACT_DIR=$(ABSTRACT_DIR) DEF=build/dill_cfar/7_eco.def
HANDOFF_TIMER = openroad -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl
views-sdc: $(addprefix views-sdc-,$(HANDOFF_RUNS))
	python3 scripts/handoff_sdc.py compare $(addprefix $(VIEWS_WORK)/sdc/,$(HANDOFF_RUNS)) --sdc-dir $(VIEWS_DIR) \
	    --report $(VIEWS_WORK)/sdc/check.txt
	python3 tests/views/bad_inputs.py
$(addprefix views-sdc-,$(HANDOFF_RUNS)): views-sdc-%: views-parasitics
	@mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); work=$(VIEWS_WORK)/sdc/$*; \
	timing="$(HANDOFF_TIMING) CORNER=$$corner SPEF=$(VIEWS_DIR)/dill_cfar_$$corner.spef"; \
	rm -rf $$work && mkdir -p $$work && \
	$$timing SDC=constraints/dill_cfar/$$mode.sdc OUT=$$work/committed REFERENCES=$$work/references.tsv \
	    $(HANDOFF_TIMER) > $$work/committed.log 2>&1 && \
	python3 scripts/handoff_sdc.py bare constraints/dill_cfar/$$mode.sdc $$work/bare.sdc && \
	$$timing SDC=$$work/bare.sdc OUT=$$work/bare $(HANDOFF_TIMER) > $$work/bare.log 2>&1 && \
	python3 scripts/handoff_sdc.py write constraints/dill_cfar/$$mode.sdc $$work $(VIEWS_DIR)/dill_cfar_$*.sdc \
	    --corner $$corner && \
	$$timing SDC=$(VIEWS_DIR)/dill_cfar_$*.sdc OUT=$$work/handoff $(HANDOFF_TIMER) > $$work/handoff.log 2>&1 && \
	echo "views: $(VIEWS_DIR)/dill_cfar_$*.sdc" || { echo "views: hand-off constraints $* failed, logs in $$work"; exit 1; }

views-scan: $(filter route,$(VIEWS_AFTER))
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/write_scan_stil.py --netlist $(TOP_FINAL) --chains $(TOP_SCAN)/chains.txt \
	    --partition-chains $(PART_SCAN)/chains.txt --shift-sdc constraints/dill_cfar/shift.sdc \
	    --capture-sdc constraints/dill_cfar/capture.sdc -o $(VIEWS_DIR)/dill_cfar.stil

# Every view in the build, which the sign-off's rebuilt check compares with the committed ones
views-build: views-timing views-sdc views-scan
	cp build/dill_cfar/7_eco.gds $(VIEWS_DIR)/dill_cfar.gds
	cat $(PART_FINAL) $(TOP_FINAL) > $(VIEWS_DIR)/dill_cfar.v

# The views, with the text views copied for commit, and the scan definitions as copied checked and
# simulated on the routed netlists
views: views-build
	rm -rf $(COMMITTED_VIEWS)
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS_DIR)/dill_cfar.lef $(VIEWS_DIR)/dill_cfar_*.lib $(VIEWS_DIR)/dill_cfar_*.sdc $(VIEWS_DIR)/dill_cfar.stil \
	    $(COMMITTED_VIEWS)/
	python3 scripts/scan_check.py $(TOP_FINAL) $(TOP_SCAN)/chains.txt --partition-netlist $(PART_FINAL) \
	    --partition-chains $(PART_SCAN)/chains.txt --definitions $(SCAN_DEFINITIONS) > $(VIEWS_WORK)/scan_check.log \
	    || { cat $(VIEWS_WORK)/scan_check.log; exit 1; }
	python3 scripts/scan_shift_sim.py $(TOP_FINAL) $(SCAN_DEFINITIONS) --partition-netlist $(PART_FINAL) \
	    --work $(VIEWS_WORK)/shift_sim
	@ls $(VIEWS_DIR)

# Sign-off of every level from its sources: both layouts to GDS and the top's ECO round, the whole
# sign-off run of the partition and then of the top (which needs the partition's passing run, and the
# views built afresh to compare with the committed ones), and the own checks. make release does the
# same under the release bars, where nothing may be open and the figures must match runs/signoff.csv.
SIGNOFF_FLAGS :=
.PHONY: signoff release
signoff: route 7_eco-dill_cfar
	$(SIGNOFF) run signoff/cfar_partition.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/cfar_partition.full
	$(MAKE) views-build
	$(SIGNOFF) run signoff/dill_cfar.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/dill_cfar.full
	$(MAKE) -k -j4 equiv-final equiv-eco-dill_cfar scan-check floorplan-check bist-faults-netlist own-checks flat-ir \
	    flat-ir-bad
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Flat static IR of both levels together, from the power of the whole sign-off runs
FLAT_IR_DIR := build/own_checks/flat_ir
.PHONY: flat-ir flat-ir-func flat-ir-shift flat-ir-bad
flat-ir: flat-ir-func flat-ir-shift
flat-ir-func flat-ir-shift: flat-ir-%:
	CASE=$* FLAT_IR_DIR=$(FLAT_IR_DIR) openroad -no_init -no_splash -exit scripts/flat_ir.tcl
flat-ir-bad:
	python3 tests/flat_ir/bad_inputs.py

# Every landing check, with a tally
check:
	scripts/check_all.sh

# Bench runs of the simulator outside sign-off: planted SRAM faults through BIST, each SRAM once,
# with a tally, the partition's own bench with its clock-gate checks, and the top's lockstep
# comparison with release 1.1
.PHONY: bist-faults bist-faults-netlist partition-bench partition-bench-bad gating-lockstep
bist-faults:
	$(call bist_faults_recipe)
bist-faults-netlist:
	$(call bist_faults_netlist_recipe)
PARTITION_BENCH := tb/clock_gate_monitor.sv tb/cfar_partition_tb.sv
partition-bench:
	$(call sim_recipe,cfar_partition_tb,$(PARTITION_BENCH),+test=bus +period_ns=5.714,partition_bus)
	$(call sim_recipe,cfar_partition_tb,$(PARTITION_BENCH),+test=bist +period_ns=5.714,partition_bist)
	@for run in partition_bus partition_bist; do \
	   grep -q '^GATE ' build/sim/$$run/sim.log || { echo "$$run: no clock-gate report"; exit 1; }; done

# Bad inputs of the clock-gate checks: a gate whose enable is held high must fail the bus run on
# its count of loads, and a gate cell that passes every pulse on its monitor as well
STUCK_OPEN := u_line_buffer.g_read[0].u_cg_read
partition-bench-bad:
	$(call stuck_open_recipe,$(PARTITION_BENCH),+test=bus +period_ns=5.714,partition_bad,$(STUCK_OPEN),pulsed)
	$(call stuck_open_recipe,$(PARTITION_BENCH),+test=bus +period_ns=5.714 +stuck_open_at=cell,partition_bad_cell,$(STUCK_OPEN),gave)

# Release 1.2's netlists against release 1.1's RTL by proof, each level, and the bad input that a
# wrong enable must fail (make -k release-equiv). Not among the landing checks: the proof fails or
# ends undecided (Power, Release 1.1 against 1.2).
.PHONY: release-equiv release-equiv-cfar_partition release-equiv-dill_cfar release-equiv-bad
release-equiv: release-equiv-cfar_partition release-equiv-dill_cfar release-equiv-bad
release-equiv-cfar_partition release-equiv-dill_cfar: release-equiv-%:
	tools/release_equiv.sh $*
release-equiv-bad:
	RELEASE_BASE=HEAD tools/release_equiv.sh --bad cfar_partition

# The top's RTL against release 1.1's, port by port, under every run of the top-level testbench
# Release 1.2's gated top (release 2.0's copy, the same RTL) against release 1.1's. The working
# tree's top differs from 2.0's by the status handshake of release 2.1, which make lockstep-2-0
# compares with each difference named.
gating-lockstep:
	GATED_TOP=tests/release_2_0 tests/gating/lockstep.sh

# ECO round after routing: the level's edit list (eco/<level>/edits.tcl, or ECO_EDITS) on
# build/<level>/6_final.odb as it stands, into build/<level>/7_eco.*, and the equivalence of its
# netlist with the RTL
ECO_EDITS :=
eco_edits = $(or $(ECO_EDITS),eco/$(1)/edits.tcl)
.PHONY: $(addprefix 7_eco-,$(LEVELS)) $(addprefix equiv-eco-,$(LEVELS))
$(addprefix 7_eco-,$(LEVELS)): 7_eco-%:
	$(call eco_recipe,$*,$(call eco_edits,$*))
$(addprefix equiv-eco-,$(LEVELS)): equiv-eco-%:
	$(MAKE) --no-print-directory equiv-final EQUIV_LEVELS=$* EQUIV_NETLIST=build/$*/7_eco.v EQUIV_RUN=eco

# Functional change as an ECO (eco/README.rst): eco/<level>/change.patch, or ECO_CHANGE, applied to
# a copy of the committed repository in build/eco_<level>/repo and synthesized there. Its netlist
# patch goes into the layout that signoff/<level>.toml reads, through the edit list
# eco/<level>/change.tcl, and the result is proved equal to the changed RTL and signed off by
# signoff/<level>_eco.toml. The equivalence runs without the change's synthesis stages as hints,
# since the layout is mostly the old synthesis: with them the proof ended undecided.
ECO_CHANGE :=
ECO_COPY :=
eco_copy = $(or $(ECO_COPY),build/eco_$(1)/repo)
eco_base = $(shell sed -n 's|^def = "build/$(1)/\(.*\)\.def"$$|\1|p' signoff/$(1).toml)
ECO_LOGIC_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LIBS = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
.PHONY: $(addprefix eco-change-,$(LEVELS)) $(addprefix eco-patch-,$(LEVELS)) $(addprefix eco-signoff-,$(LEVELS))
$(addprefix eco-change-,$(LEVELS)): eco-change-%:
	scripts/eco_copy.sh $* $(or $(ECO_CHANGE),eco/$*/change.patch) $(call eco_copy,$*) $(call eco_base,$*)
	$(MAKE) -C $(call eco_copy,$*) --no-print-directory synth-$*
	if grep -q 'eco_patch\.tcl' $(call eco_copy,$*)/eco/$*/change.tcl; then \
	    $(MAKE) -C $(call eco_copy,$*) --no-print-directory eco-patch-$*; fi
	$(MAKE) -C $(call eco_copy,$*) --no-print-directory 7_eco-$* ECO_START=build/$*/eco_start.odb ECO_EDITS=eco/$*/change.tcl
	python3 scripts/eco_chains.py $(call eco_copy,$*)/build/$*/eco_start_chains.txt \
	    $(call eco_copy,$*)/build/$*/reports/7_eco_round/figures.txt $(call eco_copy,$*)/build/$*/scan/chains.txt
	rm -rf $(call eco_copy,$*)/build/$*/synth/stages
	$(MAKE) -C $(call eco_copy,$*) --no-print-directory equiv-eco-$*

# The start: the top's ECO round on both routed levels, or the partition's routed layout
eco-change-dill_cfar: route 7_eco-dill_cfar
eco-change-cfar_partition: 6_finish-cfar_partition


# Run in the copy: the edit list of the change, from the synthesized netlist of the start
$(addprefix eco-patch-,$(LEVELS)): eco-patch-%:
	python3 scripts/eco_patch.py rename --new build/$*/synth/$*.v --logic-lib $(ECO_LOGIC_LIB) --output build/$*/eco_new.v
	$(call eco_detect_recipe,$*,build/$*/eco_start_synth.v,build/$*/eco_new.v,build/$*/eco)
	python3 scripts/eco_patch.py patch --top $* --before build/$*/eco_before.v --after build/$*/eco_after.v \
	    --new build/$*/synth/$*.v --layout build/$*/eco_start.v --logic-lib $(ECO_LOGIC_LIB) \
	    --lib $(ECO_MACRO_LIBS) $(if $(filter dill_cfar,$*),$(ABSTRACT_DIR)/cfar_partition_slow.lib) \
	    --output build/$*/eco_patch.tcl

# Sign-off of the change in its copy. Its configuration must equal the level's from the modes on,
# but for the spare cells that it names, which the first step holds it to. Under the top, the
# partition's sign-off runs again first, since its bench is the changed top's, and the copy's
# views are built for the rebuilt check.
ECO_SIGNOFF_ARGS :=
eco_config_body = awk '/^\[files\]/ { skip = 1 } /^\# Modes/ { skip = 0 } !skip' $(1) | sed -E 's/, "spare_[0-9]+_[a-z0-9]+"//g'
$(addprefix eco-signoff-,$(LEVELS)): eco-signoff-%:
	diff <($(call eco_config_body,signoff/$*.toml)) <($(call eco_config_body,signoff/$*_eco.toml))
	$(if $(filter dill_cfar,$*),cd $(call eco_copy,$*) && $(SIGNOFF) run signoff/cfar_partition.toml -j $(SIGNOFF_THREADS) \
	    $(filter --release,$(ECO_SIGNOFF_ARGS)) --out build/signoff/cfar_partition.full)
	$(if $(filter dill_cfar,$*),$(MAKE) -C $(call eco_copy,$*) --no-print-directory -j3 views-build VIEWS_AFTER=)
	cd $(call eco_copy,$*) && $(SIGNOFF) run signoff/$*_eco.toml -j $(SIGNOFF_THREADS) $(ECO_SIGNOFF_ARGS) --out build/signoff/$*_eco

# Own checks of the change's layout in its copy, after its sign-off: scan structure and the shift
# simulation from its STIL file, flat timing with the change's paths (eco/<level>/new_paths.txt),
# and the flat IR at the power of the change's sign-off run. The scan check's bad inputs are built
# from the start's stitched netlist, so they run in the repository's own scan-check only.
.PHONY: eco-own-checks-dill_cfar
eco-own-checks-dill_cfar:
	python3 scripts/scan_check.py $(addprefix $(call eco_copy,dill_cfar)/,$(TOP_FINAL) $(TOP_SCAN)/chains.txt) \
	    --partition-netlist $(PART_FINAL) --partition-chains $(PART_SCAN)/chains.txt \
	    --definitions $(call eco_copy,dill_cfar)/$(SCAN_DEFINITIONS)
	python3 scripts/scan_shift_sim.py $(addprefix $(call eco_copy,dill_cfar)/,$(TOP_FINAL) $(SCAN_DEFINITIONS)) \
	    --partition-netlist $(PART_FINAL) --work $(call eco_copy,dill_cfar)/build/dill_cfar/scan/shift_sim
	$(MAKE) -C $(call eco_copy,dill_cfar) --no-print-directory -k -j4 flat-timing FLAT_PATHS=eco/dill_cfar/new_paths.txt
	$(MAKE) -C $(call eco_copy,dill_cfar) --no-print-directory -j2 flat-ir \
	    TOP_POWER=build/signoff/dill_cfar_eco/power/instances.tsv

# Functional IR peak: the busiest 20-cycle windows of the workload on the final netlists, their power
# by the timer, the flat IR at the peak window's power, and the results of all three cases with the
# drop map for doc/ir.rst. A case over the limit still gets its report, which then fails.
PEAK_DIR := build/peak_window
IR_STARTED :=
.PHONY: ir peak-window flat-ir-peak flat-ir-peak-bad ir-report
ir:
	@mkdir -p $(PEAK_DIR) && echo "$$(date +%s) $$(git rev-parse --short HEAD) $$(git status --porcelain \
	    --untracked-files=no | wc -l)" > $(PEAK_DIR)/ir_started
	$(MAKE) peak-window
	-$(MAKE) -k -j3 flat-ir-func flat-ir-shift flat-ir-peak
	$(MAKE) ir-report IR_STARTED=$(PEAK_DIR)/ir_started
peak-window:
	python3 scripts/peak_window.py --out $(PEAK_DIR) --simulator tools/gatesim.sh
flat-ir-peak:
	CASE=peak PEAK_POWER_DIR=$(PEAK_DIR)/power/peak FLAT_IR_DIR=$(FLAT_IR_DIR) \
	    openroad -no_init -no_splash -exit scripts/flat_ir.tcl
flat-ir-peak-bad:
	python3 tests/flat_ir/bad_peak.py
ir-report:
	python3 scripts/ir_report.py --flat-ir $(FLAT_IR_DIR) --peak $(PEAK_DIR) --results doc/ir_results.inc \
	    --image-dir doc/images $(if $(IR_STARTED),--started $(IR_STARTED))
