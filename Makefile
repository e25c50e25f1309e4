# Dill-CFAR build: synthesis, layout stages, equivalence and sign-off runs
include tools/tools.mk

LEVELS := cfar_partition dill_cfar
LANES_TRIAL := 2 3 4 5

.PHONY: all synth place equiv early bench counts lanes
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

.PHONY: abstract $(addprefix abstract-,$(ABSTRACT_CORNERS))
abstract: $(addprefix abstract-,$(ABSTRACT_CORNERS))
$(addprefix abstract-,$(ABSTRACT_CORNERS)): abstract-%: 3_place-cfar_partition
	$(call abstract_recipe,build/cfar_partition/3_place.odb,$*)

ifeq ($(LEVEL),)
place: 3_place-cfar_partition abstract 3_place-dill_cfar
else
place: 3_place-$(LEVEL)
endif

# Equivalence of each synthesized netlist with the RTL
equiv: $(addprefix equiv-,$(LEVELS))
equiv-%: synth-%
	$(call equiv_recipe,$*,build/$*/synth/$*.v)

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
