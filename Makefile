# Dill-CFAR build: synthesis, layout stages, equivalence and sign-off runs
include tools/tools.mk
include tools/views.mk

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
	$(call sim_recipe,dill_cfar_tb,tb/dill_cfar_tb.sv,+test=reset_all +period_ns=6.4,reset_all)

floorplan-check:
	python3 scripts/check_floorplan.py build/cfar_partition/3_place.def --settings flow/cfar_partition/settings.tcl
	python3 scripts/check_floorplan.py build/dill_cfar/3_place.def --settings flow/dill_cfar/settings.tcl \
	    --lef $(ABSTRACT_DIR)/cfar_partition.lef
	bash tests/check_floorplan_bad.sh
	python3 scripts/check_stage_timing.py placed build/cfar_partition/reports/3_place/summary.txt \
	    build/dill_cfar/reports/3_place/summary.txt
	python3 scripts/check_stage_timing.py routed build/cfar_partition/reports/5_route/summary.txt

# Scan chains of the routed levels: structure, a shift simulation through every chain, and the
# bad inputs that each must fail
PART_SCAN := build/cfar_partition/scan
TOP_SCAN := build/dill_cfar/scan
PART_FINAL := build/cfar_partition/6_final.v
TOP_FINAL := build/dill_cfar/6_final.v
scan-check:
	python3 scripts/scan_check.py $(PART_FINAL) $(PART_SCAN)/chains.txt
	python3 scripts/scan_check.py $(TOP_FINAL) $(TOP_SCAN)/chains.txt \
	    --partition-netlist $(PART_FINAL) --partition-chains $(PART_SCAN)/chains.txt
	python3 scripts/scan_shift_sim.py $(PART_FINAL) $(PART_SCAN)/chains.txt
	python3 scripts/scan_shift_sim.py $(TOP_FINAL) $(TOP_SCAN)/chains.txt \
	    --partition-netlist $(PART_FINAL) --partition-chains $(PART_SCAN)/chains.txt
	python3 tests/scan/bad_inputs.py

# Own checks of the targets that sign-off doesn't measure, each with the bad inputs it must fail.
# Run once both levels are through 6_finish; make -k -j4 own-checks runs four timing sessions at once.
FLAT_TIMING_DIR := build/own_checks/flat_timing
FLAT_RUNS := $(foreach corner,slow fast,$(foreach mode,func bist capture shift,flat-timing-$(mode)-$(corner)))

.PHONY: own-checks hold-area-check hold-area-bad tm2-spacing-check tm2-spacing-bad flat-timing flat-timing-bad $(FLAT_RUNS)
own-checks: hold-area-check hold-area-bad tm2-spacing-check tm2-spacing-bad flat-timing flat-timing-bad

hold-area-check:
	python3 scripts/check_hold_area.py
hold-area-bad:
	python3 tests/check_hold_area/bad_inputs.py

tm2-spacing-check:
	python3 scripts/check_tm2_spacing.py
tm2-spacing-bad:
	python3 tests/check_tm2_spacing/bad_inputs.py

flat-timing: $(FLAT_RUNS)
$(FLAT_RUNS): flat-timing-%:
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) FLAT_TIMING_DIR=$(FLAT_TIMING_DIR) \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl
flat-timing-bad:
	python3 tests/flat_timing/bad_inputs.py

# Hand-off views: GDS, LEF, Liberty by corner, netlist, parasitics and constraints of both levels
VIEWS_DIR := build/views
.PHONY: views $(addprefix top-views-,$(ABSTRACT_CORNERS))
$(addprefix top-views-,$(ABSTRACT_CORNERS)): top-views-%: 6_finish-dill_cfar
	$(call views_recipe,$*)
views: route abstract $(addprefix top-views-,$(ABSTRACT_CORNERS))
	mkdir -p $(VIEWS_DIR)/cfar_partition $(VIEWS_DIR)/dill_cfar
	cp build/cfar_partition/6_final.gds build/cfar_partition/6_final.v build/cfar_partition/5_route.spef \
	    $(ABSTRACT_DIR)/cfar_partition.lef $(ABSTRACT_DIR)/cfar_partition_*.lib build/cfar_partition/scan/chains.txt \
	    $(VIEWS_DIR)/cfar_partition/
	cp constraints/cfar_partition/*.sdc $(VIEWS_DIR)/cfar_partition/
	cp build/dill_cfar/6_final.gds build/dill_cfar/6_final.v build/dill_cfar/5_route.spef \
	    build/dill_cfar/scan/chains.txt $(VIEWS_DIR)/dill_cfar/
	cp constraints/dill_cfar/*.sdc $(VIEWS_DIR)/dill_cfar/

# Sign-off of every level from its sources: both layouts to GDS, the whole sign-off run of the
# partition and then of the top (which needs the partition's passing run), and the own checks
.PHONY: signoff
signoff: route
	$(SIGNOFF) run signoff/cfar_partition.toml -j $(SIGNOFF_THREADS) --out build/signoff/cfar_partition.full
	$(SIGNOFF) run signoff/dill_cfar.toml -j $(SIGNOFF_THREADS) --out build/signoff/dill_cfar.full
	$(MAKE) equiv-final scan-check floorplan-check
	$(MAKE) -k -j4 own-checks flat-ir flat-ir-bad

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
