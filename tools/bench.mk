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
