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

# Bad inputs of the partition bench: $(1) bench files, $(2) plusargs, $(3) run name, $(4) gates, $(5)
# the word after the gate's name in the error that each run must print. Each gate is held open by
# +stuck_open in a run of its own, which must end in BENCH FAIL with that error.
define stuck_open_recipe
	@mkdir -p build/sim/$(3)
	@{ echo +define+FUNCTIONAL; echo --timescale 1ns/1ps; printf '%s\n' $(SIM_MODELS); \
	   grep -v '^ *$$' $(FILE_LIST); printf '%s\n' $(1); } > build/sim/$(3)/files.f
	@test -n "$(strip $(4))" || { echo "$(3): no gate to hold open"; exit 1; }
	@set -f; status=0; for gate in $(strip $(4)); do \
	   log=build/sim/$(3)/$$(echo $$gate | tr -c 'A-Za-z0-9_\n' _).log; \
	   poppy sim -f build/sim/$(3)/files.f --top cfar_partition_tb --seed 1 $(2) "+stuck_open=$$gate" > $$log 2>&1; \
	   if tail -n 1 $$log | grep -q '^BENCH FAIL' && grep -qF "clock gate $$gate $(5) " $$log; then \
	     echo "caught   $$gate: $$(grep -F "clock gate $$gate $(5) " $$log | head -n 1 | sed 's/.*: clock gate [^ ]* //')"; \
	   else \
	     echo "MISSED   $$gate ($$log)"; tail -n 3 $$log; status=1; \
	   fi; \
	 done; exit $$status
endef
