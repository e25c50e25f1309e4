# Planted-fault BIST runs: the bench with its fault module, in poppy with the kit's models
SIM_THREADS := 2
BIST_FAULT_DIR := build/sim/bist_faults
BIST_FAULT_RUNS := tests/bist_faults/runs.txt

define bist_faults_recipe
	@mkdir -p $(BIST_FAULT_DIR)
	@{ echo +define+FUNCTIONAL; echo --timescale 1ns/1ps; printf '%s\n' $(SIM_MODELS); \
	   grep -v '^ *$$' $(FILE_LIST); echo tb/sram_fault.sv; echo tb/dill_cfar_tb.sv; } > $(BIST_FAULT_DIR)/files.f
	tools/bist_faults.sh $(BIST_FAULT_DIR)/files.f $(BIST_FAULT_RUNS) $(BIST_FAULT_DIR) $(SIM_THREADS)
endef

# The same runs on the routed netlists of both levels (TOP_FINAL, PART_FINAL), zero delay, with
# the scan inputs held at 0 by the bench
BIST_FAULT_NETLIST_DIR := build/sim/bist_faults_netlist
BIST_FAULT_NETLIST_RUNS := clean part2_sram1_stuck queue_bank1_coupling two_partitions bad_plants_nothing

define bist_faults_netlist_recipe
	@mkdir -p $(BIST_FAULT_NETLIST_DIR)
	@for netlist in $(TOP_FINAL) $(PART_FINAL); do \
	   test -s $$netlist || { echo "bist-faults: no netlist $$netlist"; exit 1; }; done
	@{ echo +define+FUNCTIONAL; echo --timescale 1ns/1ps; echo -nospecify; printf '%s\n' $(SIM_MODELS); \
	   echo $(PART_FINAL); echo $(TOP_FINAL); echo tb/sram_fault.sv; echo tb/dill_cfar_tb.sv; } \
	   > $(BIST_FAULT_NETLIST_DIR)/files.f
	@sha256sum $(TOP_FINAL) $(PART_FINAL) | tee $(BIST_FAULT_NETLIST_DIR)/netlists.sha256
	tools/bist_faults.sh $(BIST_FAULT_NETLIST_DIR)/files.f $(BIST_FAULT_RUNS) $(BIST_FAULT_NETLIST_DIR) \
	    $(SIM_THREADS) $(BIST_FAULT_NETLIST_RUNS)
endef
