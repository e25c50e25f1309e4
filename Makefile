# Dill-CFAR build: synthesis, layout stages, equivalence and sign-off runs
include tools/tools.mk
include tools/views.mk
include tools/eco.mk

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

# Sign-off of every level from its sources: both layouts to GDS and the top's ECO round, the whole
# sign-off run of the partition and then of the top (which needs the partition's passing run), and
# the own checks
.PHONY: signoff
signoff: route 7_eco-dill_cfar
	$(SIGNOFF) run signoff/cfar_partition.toml -j $(SIGNOFF_THREADS) --out build/signoff/cfar_partition.full
	$(SIGNOFF) run signoff/dill_cfar.toml -j $(SIGNOFF_THREADS) --out build/signoff/dill_cfar.full
	$(MAKE) equiv-final equiv-eco-dill_cfar scan-check floorplan-check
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
eco_copy = build/eco_$(1)/repo
eco_base = $(shell sed -n 's|^def = "build/$(1)/\(.*\)\.def"$$|\1|p' signoff/$(1).toml)
ECO_LOGIC_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LIBS = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
.PHONY: $(addprefix eco-change-,$(LEVELS)) $(addprefix eco-patch-,$(LEVELS)) $(addprefix eco-signoff-,$(LEVELS))
$(addprefix eco-change-,$(LEVELS)): eco-change-%:
	scripts/eco_copy.sh $* $(or $(ECO_CHANGE),eco/$*/change.patch) $(call eco_copy,$*) $(call eco_base,$*)
	$(MAKE) -C $(call eco_copy,$*) --no-print-directory synth-$* eco-patch-$*
	$(MAKE) -C $(call eco_copy,$*) --no-print-directory 7_eco-$* ECO_START=build/$*/eco_start.odb ECO_EDITS=eco/$*/change.tcl
	rm -rf $(call eco_copy,$*)/build/$*/synth/stages
	$(MAKE) -C $(call eco_copy,$*) --no-print-directory equiv-eco-$*

# Run in the copy: the edit list of the change, from the synthesized netlist of the start
$(addprefix eco-patch-,$(LEVELS)): eco-patch-%:
	python3 scripts/eco_patch.py rename --new build/$*/synth/$*.v --logic-lib $(ECO_LOGIC_LIB) --output build/$*/eco_new.v
	$(call eco_detect_recipe,$*,build/$*/eco_start_synth.v,build/$*/eco_new.v,build/$*/eco)
	python3 scripts/eco_patch.py patch --top $* --before build/$*/eco_before.v --after build/$*/eco_after.v \
	    --new build/$*/synth/$*.v --layout build/$*/eco_start.v --logic-lib $(ECO_LOGIC_LIB) \
	    --lib $(ECO_MACRO_LIBS) $(if $(filter dill_cfar,$*),$(ABSTRACT_DIR)/cfar_partition_slow.lib) \
	    --output build/$*/eco_patch.tcl

# Sign-off of the change in its copy. Its configuration must equal the level's from the modes on,
# which the first step holds it to.
ECO_SIGNOFF_ARGS :=
eco_config_body = awk '/^\[files\]/ { skip = 1 } /^\# Modes/ { skip = 0 } !skip' $(1)
$(addprefix eco-signoff-,$(LEVELS)): eco-signoff-%:
	diff <($(call eco_config_body,signoff/$*.toml)) <($(call eco_config_body,signoff/$*_eco.toml))
	cd $(call eco_copy,$*) && $(SIGNOFF) run signoff/$*_eco.toml -j $(SIGNOFF_THREADS) $(ECO_SIGNOFF_ARGS) --out build/signoff/$*_eco
