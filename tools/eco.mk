# ECO stage recipes (included by the Makefile after tools.mk)
# ECO round of level $(1) on its routed database with the edit list $(2), in three layout sessions:
# the start's timing, the round itself, and the timing of its result. Each timing session extracts
# its own parasitics, since extraction drops the router's patches from the database that the round
# writes.
ECO_PARTITION_LAYOUT := build/cfar_partition/6_final.gds
ECO_START :=
eco_start = $(or $(ECO_START),build/$(1)/6_final.odb)
define eco_session
env LEVEL=$(1) BUILD_DIR=build/$(1) IN_DB=$(3) OUT_DB=build/$(1)/7_eco.odb REPORT=$(2) \
	    SPEF_BASE=build/$(1)/$(if $(filter 7_eco,$(2)),7_eco,7_eco_start) \
	    ECO_EDITS=$(5) BLOCK_LAYOUT=$(ECO_PARTITION_LAYOUT) \
	    NETLIST=build/$(1)/synth/$(1).v SDC="$(STAGE_SDC)" THREADS=$(THREADS_$(1)) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	    PYTHON_EXE=$(PYTHON_EXE) \
	    $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS_$(1)) \
	    -log build/$(1)/logs/$(2).log --run-record build/$(1)/logs/$(2).run.json $(4)
endef
define eco_recipe
	@mkdir -p build/$(1)/logs
	@test -e $(call eco_start,$(1)) || { echo "7_eco-$(1): no $(call eco_start,$(1)); make route first" >&2; exit 1; }
	@$(STAGE) build/$(1)/stamps/7_eco \
	    -i flow/$(1)/7_eco.tcl $(addprefix -i ,$(wildcard flow/$(1)/settings*.tcl flow/common flow/eco tools/eco)) \
	    -i tools/tools.mk -i tools/eco.mk -i $(2) $(addprefix -i ,$(wildcard $(dir $(2))*.txt)) -i $(call eco_start,$(1)) $(foreach sdc,$(STAGE_SDC),-i $(sdc)) -i scripts/gds_merge.py \
	    $(if $(filter dill_cfar,$(1)),-i $(ABSTRACT_DIR) -i $(ECO_PARTITION_LAYOUT)) \
	    -w "$(TOOL_VERSIONS)" \
	    -o build/$(1)/7_eco.odb -o build/$(1)/7_eco.def -o build/$(1)/7_eco.v -o build/$(1)/7_eco.gds \
	    -- bash -o pipefail -c '$(call eco_session,$(1),7_eco_start,$(call eco_start,$(1)),flow/eco/timing.tcl) && \
	        $(call eco_session,$(1),7_eco_round,$(call eco_start,$(1)),flow/$(1)/7_eco.tcl,$(2)) && \
	        $(call eco_session,$(1),7_eco,build/$(1)/7_eco.odb,flow/eco/timing.tcl)'
endef

# Inputs of level $(1) that a functional change reaches: the synthesized netlist $(2) that the layout
# was built from takes on the change's netlist $(3), its gates renamed, in laypnr's update_netlist.
# Both states go to $(4)_before.v and $(4)_after.v.
define eco_detect_recipe
	env LEVEL=$(1) NETLIST=$(2) NEW_NETLIST=$(3) BEFORE=$(4)_before.v AFTER=$(4)_after.v \
	    ABSTRACT_DIR=$(ABSTRACT_DIR) THREADS=$(THREADS_cfar_partition) \
	    $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS_cfar_partition) -log $(4)_detect.log tools/eco/detect.tcl
endef
