# Tools, their options and the recipes that run them (included by the Makefile)

GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
SIGNOFF := signoff

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FILE_LIST := rtl/files.f
STAGE := scripts/stage
SHELL := /bin/bash

# Thread counts are pinned so that runs side by side share the machine alike
SYNTH_THREADS := 4
EQCHECK_THREADS := 4
SIGNOFF_THREADS := 4
THREADS_cfar_partition := 4
THREADS_dill_cfar := 8

# Tool versions go into every stamp, so a new tool reruns the stages
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1; $(EQCHECK) --version 2>&1 | head -1)

# Synthesis of level $(1): netlist build/$(1)/synth/$(1).v, with stages for eqcheck beside it. The
# top takes the partition's slow timing view where its layout has written one.
PARTITION_LIB = $(wildcard $(ABSTRACT_DIR)/cfar_partition_slow.lib)
define synth_recipe
	@$(STAGE) build/$(1)/stamps/synth$(2) \
	    -i tools/synth.tcl -i tools/tools.mk -i $(FILE_LIST) -i rtl -i constraints/$(1)/func.sdc \
	    $(if $(filter dill_cfar,$(1)),$(addprefix -i ,$(PARTITION_LIB))) \
	    -w "$(TOOL_VERSIONS)" \
	    -o build/$(1)/synth$(2)/$(1).v \
	    -- bash -o pipefail -c 'rm -rf build/$(1)/synth$(2) && mkdir -p build/$(1)/synth$(2) && \
	        LEVEL=$(1) TOP=$(1) SYNTH_DIR=build/$(1)/synth$(2) FILE_LIST=$(FILE_LIST) \
	        SYNTH_SDC=constraints/$(1)/func.sdc THREADS=$(SYNTH_THREADS) LANES=$(3) \
	        PARTITION_LIB=$(if $(filter dill_cfar,$(1)),$(PARTITION_LIB)) \
	        $(GATESYN) tools/synth.tcl 2>&1 | tee build/$(1)/synth$(2)/synth.log'
endef

# One layout stage: $(1) level, $(2) stage, $(3) input database or empty
STAGE_SDC = $(foreach mode,func shift capture bist,constraints/$(1)/$(mode).sdc)
define layout_recipe
	@mkdir -p build/$(1)/logs
	@$(STAGE) build/$(1)/stamps/$(2) \
	    -i flow/$(1)/$(2).tcl $(addprefix -i ,$(wildcard flow/$(1)/settings*.tcl flow/common flow/scan tools/hooks)) \
	    -i tools/tools.mk -i build/$(1)/synth/$(1).v $(foreach sdc,$(STAGE_SDC),-i $(sdc)) \
	    $(if $(3),-i $(3)) $(if $(filter dill_cfar,$(1)),-i $(ABSTRACT_DIR)) $(if $(filter 6_finish,$(2)),-i scripts/gds_merge.py) \
	    $(if $(and $(filter dill_cfar,$(1)),$(filter 6_finish,$(2))),-i build/cfar_partition/6_final.gds) \
	    -w "$(TOOL_VERSIONS)" \
	    -o build/$(1)/$(2).odb \
	    -- env LEVEL=$(1) BUILD_DIR=build/$(1) IN_DB=$(3) OUT_DB=build/$(1)/$(2).odb \
	        NETLIST=build/$(1)/synth/$(1).v SDC="$(STAGE_SDC)" THREADS=$(THREADS_$(1)) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	        PYTHON_EXE=$(PYTHON_EXE) \
	        $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS_$(1)) \
	        -log build/$(1)/logs/$(2).log --run-record build/$(1)/logs/$(2).run.json flow/$(1)/$(2).tcl
endef

# Abstract views of the placed partition for the top, one session a corner. They are written under
# the capture constraints, where scan_en is free and the reset reaches every flop, so that the arcs
# of every mode are in them.
ABSTRACT_DIR := build/cfar_partition/abstract
ABSTRACT_CORNERS := slow typ fast
define abstract_recipe
	@mkdir -p $(ABSTRACT_DIR) build/cfar_partition/logs
	@$(STAGE) build/cfar_partition/stamps/abstract_$(2) \
	    -i flow/cfar_partition/abstract.tcl $(addprefix -i ,$(wildcard flow/cfar_partition/settings*.tcl flow/common tools/hooks)) \
	    -i tools/tools.mk -i $(1) -i build/cfar_partition/5_route.spef -i constraints/cfar_partition/capture.sdc \
	    -w "$(TOOL_VERSIONS)" \
	    -o $(ABSTRACT_DIR)/cfar_partition.lef -o $(ABSTRACT_DIR)/cfar_partition_$(2).lib \
	    -- env LEVEL=cfar_partition BUILD_DIR=build/cfar_partition IN_DB=$(1) CORNER=$(2) PARASITICS=build/cfar_partition/5_route.spef \
	        ABSTRACT_DIR=$(ABSTRACT_DIR) SDC=constraints/cfar_partition/capture.sdc THREADS=$(THREADS_cfar_partition) \
	        $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS_cfar_partition) \
	        -log build/cfar_partition/logs/abstract_$(2).log --run-record build/cfar_partition/logs/abstract_$(2).run.json \
	        flow/cfar_partition/abstract.tcl
endef

# Equivalence of a level's netlist with the RTL; the job file is tools/eqcheck/$(1).yaml
define equiv_recipe
	@$(STAGE) build/$(1)/stamps/eqcheck \
	    -i tools/eqcheck.sh -i tools/eqcheck/$(1).yaml -i $(FILE_LIST) -i rtl -i $(2) -i build/$(1)/synth/stages \
	    -w "$(TOOL_VERSIONS)" \
	    -o build/$(1)/eqcheck/report.json \
	    -- env THREADS=$(EQCHECK_THREADS) tools/eqcheck.sh $(1) $(2) build/$(1)/synth/stages
endef

# Equivalence of a level's last layout netlist with the RTL, scan held off. The last netlist is
# 6_final.v unless the placed database is newer (the later stages not yet rerun), and otherwise one
# written from 3_place.odb. EQUIV_NETLIST checks another netlist of one level, in build/LEVEL/equiv_$(EQUIV_RUN).
EQUIV_LEVELS = $(LEVELS)
EQUIV_NETLIST :=
EQUIV_RUN := final
final_source = $(or $(EQUIV_NETLIST),$(shell if [ -e build/$(1)/6_final.v ] && ! [ build/$(1)/3_place.odb -nt build/$(1)/6_final.v ]; \
    then echo build/$(1)/6_final.v; else echo build/$(1)/3_place.odb; fi))
define equiv_final_recipe
	@$(STAGE) build/$(1)/stamps/equiv_$(EQUIV_RUN) \
	    -i tools/eqcheck.sh -i tools/eqcheck/$(1)_final.yaml -i tools/eqcheck/write_netlist.tcl -i $(FILE_LIST) -i rtl \
	    -i $(call final_source,$(1)) $(addprefix -i ,$(wildcard build/$(1)/synth/stages)) \
	    -w "$(TOOL_VERSIONS)" \
	    -o build/$(1)/equiv_$(EQUIV_RUN)/verdict \
	    -- env THREADS=$(EQCHECK_THREADS) tools/eqcheck.sh --final $(1) $(call final_source,$(1)) $(EQUIV_RUN)

endef

# Sign-off runs
define early_recipe
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS) --early $(2)
endef
define bench_recipe
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/$(1).bench
endef

# Four-state simulation: $(1) bench top, $(2) bench files, $(3) plusargs, $(4) run name. The kit's
# cell and SRAM models stand in for the cells that the wrappers place.
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
define sim_recipe
	@mkdir -p build/sim/$(4)
	@{ echo +define+FUNCTIONAL; echo --timescale 1ns/1ps; printf '%s\n' $(SIM_MODELS); \
	   grep -v '^ *$$' $(FILE_LIST); printf '%s\n' $(2); } > build/sim/$(4)/files.f
	poppy sim -f build/sim/$(4)/files.f --top $(1) --seed 1 $(3) 2>&1 | tee build/sim/$(4)/sim.log
	@tail -n 1 build/sim/$(4)/sim.log | grep -qx 'BENCH PASS'
endef
