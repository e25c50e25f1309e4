# Hand-off views of the routed top (included by the Makefile after tools.mk)

# One session a corner, under the capture constraints
define views_recipe
	@mkdir -p $(VIEWS_DIR)/dill_cfar build/dill_cfar/logs
	@$(STAGE) build/dill_cfar/stamps/views_$(1) \
	    -i flow/dill_cfar/views.tcl -i flow/common -i tools/tools.mk -i tools/views.mk -i build/dill_cfar/6_final.odb \
	    -i build/dill_cfar/5_route.spef -i constraints/dill_cfar/capture.sdc -i $(ABSTRACT_DIR) \
	    -w "$(TOOL_VERSIONS)" \
	    -o $(VIEWS_DIR)/dill_cfar/dill_cfar.lef -o $(VIEWS_DIR)/dill_cfar/dill_cfar_$(1).lib \
	    -- env LEVEL=dill_cfar BUILD_DIR=build/dill_cfar IN_DB=build/dill_cfar/6_final.odb CORNER=$(1) \
	        PARASITICS=build/dill_cfar/5_route.spef VIEWS_DIR=$(VIEWS_DIR)/dill_cfar ABSTRACT_DIR=$(ABSTRACT_DIR) \
	        SDC=constraints/dill_cfar/capture.sdc THREADS=$(THREADS_dill_cfar) \
	        $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS_dill_cfar) \
	        -log build/dill_cfar/logs/views_$(1).log --run-record build/dill_cfar/logs/views_$(1).run.json \
	        flow/dill_cfar/views.tcl
endef
