# Status handshake bench, on the working tree's RTL and on release 2.0's top RTL
HANDSHAKE_BENCH := tb/handshake_tb.sv
HANDSHAKE_ARGS := +period_ns=5.714

# The working tree's ring side shows a capture two ring_clk edges after it, and the bench watches it
# there only with STATUS_STAGED defined. Every target on the working tree's RTL sets it, and the
# release 2.0 target never does.
HANDSHAKE_STAGED := +define+STATUS_STAGED $(HANDSHAKE_BENCH)

.PHONY: handshake-bench handshake-bench-bad
handshake-bench:
	$(call sim_recipe,handshake_tb,$(HANDSHAKE_STAGED),$(HANDSHAKE_ARGS),handshake)

# Release 2.0 answers a status request that the core's reset has forgotten, so the bench must end
# in BENCH FAIL with a presented word against rule (a) or (b), having run every scenario without an
# error of its own. The run's own last-line check is expected to fail and is ignored; the lines
# after it judge the log.
HANDSHAKE_BAD_DIR := build/sim/handshake_bad
handshake-bench-bad: override FILE_LIST = $(HANDSHAKE_BAD_DIR)/rtl.f
handshake-bench-bad:
	@rm -rf $(HANDSHAKE_BAD_DIR) && mkdir -p $(HANDSHAKE_BAD_DIR)
	@set -e -o pipefail; grep -v '^ *$$' rtl/files.f | while read -r path; do \
	   case "$$path" in rtl/top/*) path=tests/release_2_0/$${path#rtl/top/} ;; esac; \
	   test -s "$$path" || { echo "handshake-bench-bad: no file $$path" >&2; exit 1; }; \
	   echo "$$path"; \
	 done > $(HANDSHAKE_BAD_DIR)/rtl.f
	@grep -q '^tests/release_2_0/config_ring.sv$$' $(HANDSHAKE_BAD_DIR)/rtl.f \
	   || { echo "handshake-bench-bad: no release 2.0 config_ring"; exit 1; }
	-$(call sim_recipe,handshake_tb,$(HANDSHAKE_BENCH),$(HANDSHAKE_ARGS),handshake_bad)
	@log=$(HANDSHAKE_BAD_DIR)/sim.log; \
	 test -s $$log || { echo "handshake-bench-bad: no log"; exit 1; }; \
	 summary=$$(grep '^SUMMARY ' $$log | tail -n 1); \
	 test -n "$$summary" || { echo "handshake-bench-bad: no SUMMARY line"; exit 1; }; \
	 value() { echo "$$summary" | sed -n "s/.* $$1=\([0-9][0-9]*\).*/\1/p"; }; \
	 for key in scenarios planned rule_a rule_b bench_errors; do \
	   test -n "$$(value $$key)" || { echo "handshake-bench-bad: no $$key in: $$summary"; exit 1; }; done; \
	 test "$$(tail -n 1 $$log)" = "BENCH FAIL" || { echo "handshake-bench-bad: the last line is not BENCH FAIL"; exit 1; }; \
	 test "$$(value planned)" -gt 0 -a "$$(value scenarios)" -eq "$$(value planned)" \
	   || { echo "handshake-bench-bad: $$(value scenarios) of $$(value planned) scenarios ran"; exit 1; }; \
	 test "$$(value bench_errors)" -eq 0 || { echo "handshake-bench-bad: the bench reported errors of its own"; exit 1; }; \
	 test $$(( $$(value rule_a) + $$(value rule_b) )) -gt 0 \
	   || { echo "handshake-bench-bad: release 2.0 passed rules (a) and (b)"; exit 1; }; \
	 grep -m 3 '^ERROR rule ([ab])' $$log; \
	 echo "handshake-bench-bad: release 2.0 fails as it must ($$summary)"

# Planted faults on the working tree's RTL, three scenarios a run: each run must end in BENCH FAIL
# with the error of the check that its fault is aimed at
HANDSHAKE_PLANTS := held_after_request held_glitch stale_ring frames_count ring_word_stuck
HANDSHAKE_PLANT_ERROR_held_after_request := ERROR rule (b)
HANDSHAKE_PLANT_ERROR_held_glitch := ERROR rule (c)
HANDSHAKE_PLANT_ERROR_stale_ring := ERROR status read
HANDSHAKE_PLANT_ERROR_frames_count := ERROR status read
HANDSHAKE_PLANT_ERROR_ring_word_stuck := copy monitor

.PHONY: handshake-bench-plants $(addprefix handshake-plant-,$(HANDSHAKE_PLANTS))
handshake-bench-plants: $(addprefix handshake-plant-,$(HANDSHAKE_PLANTS))
$(addprefix handshake-plant-,$(HANDSHAKE_PLANTS)): handshake-plant-%:
	@rm -rf build/sim/handshake_plant_$*
	-$(call sim_recipe,handshake_tb,$(HANDSHAKE_STAGED),$(HANDSHAKE_ARGS) +plant=$* +scenarios=3,handshake_plant_$*)
	@$(call handshake_plant_verdict,$*)

define handshake_plant_verdict
log=build/sim/handshake_plant_$(1)/sim.log; \
 test "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH FAIL" || { echo "plant $(1): the run did not end in BENCH FAIL"; exit 1; }; \
 grep -q '^SUMMARY ' $$log || { echo "plant $(1): no SUMMARY line"; exit 1; }; \
 grep -qF '$(HANDSHAKE_PLANT_ERROR_$(1))' $$log || { echo "plant $(1): no '$(HANDSHAKE_PLANT_ERROR_$(1))' error"; exit 1; }; \
 echo "plant $(1): caught by $$(grep -m 1 -F '$(HANDSHAKE_PLANT_ERROR_$(1))' $$log | cut -c1-240)"; \
 echo "plant $(1): $$(grep '^SUMMARY ' $$log | tail -n 1)"
endef

# Planted faults in a copy of the working tree's RTL, whole sweep a run. Each edit must change
# exactly one line of its file, and each run must end in BENCH FAIL with the error named here:
# presented_in_reset shows a capture whatever the ring side saw meanwhile, captured_in_reset
# captures while the ring side sees a core reset, and core_reset_unseen feeds the ring side's
# reset synchronizer a constant 1, so the ring side never sees a core reset.
HANDSHAKE_RTL_PLANTS := presented_in_reset captured_in_reset core_reset_unseen
HANDSHAKE_PLANT_FILE_presented_in_reset := config_ring.sv
HANDSHAKE_PLANT_EDIT_presented_in_reset := s/if (status_pending_q\[1\] && !core_reset_ring) begin/if (status_pending_q[1]) begin/
HANDSHAKE_PLANT_ERROR_presented_in_reset := ERROR rule (a)
HANDSHAKE_PLANT_FILE_captured_in_reset := config_ring.sv
HANDSHAKE_PLANT_EDIT_captured_in_reset := /^ *assign status_capture_ring =/s/ && !core_reset_ring;$$/;/
HANDSHAKE_PLANT_ERROR_captured_in_reset := ERROR handshake
HANDSHAKE_PLANT_FILE_core_reset_unseen := dill_cfar.sv
HANDSHAKE_PLANT_EDIT_core_reset_unseen := /u_reset_status/,/);/s/(rst_n)/(1'b1)/
HANDSHAKE_PLANT_ERROR_core_reset_unseen := ERROR rule (a)

.PHONY: $(addprefix handshake-plant-,$(HANDSHAKE_RTL_PLANTS))
handshake-bench-plants: $(addprefix handshake-plant-,$(HANDSHAKE_RTL_PLANTS))
$(addprefix handshake-plant-,$(HANDSHAKE_RTL_PLANTS)): override FILE_LIST = build/sim/$(patsubst handshake-plant-%,handshake_plant_%,$@)/rtl.f
$(addprefix handshake-plant-,$(HANDSHAKE_RTL_PLANTS)): handshake-plant-%:
	@rm -rf build/sim/handshake_plant_$* && mkdir -p build/sim/handshake_plant_$*/rtl
	@set -e; dir=build/sim/handshake_plant_$*; file=$(HANDSHAKE_PLANT_FILE_$*); \
	 test -s rtl/top/$$file || { echo "plant $*: no rtl/top/$$file"; exit 1; }; \
	 sed -e "$(HANDSHAKE_PLANT_EDIT_$*)" rtl/top/$$file > $$dir/rtl/$$file; \
	 changed=$$(diff rtl/top/$$file $$dir/rtl/$$file | grep -c '^>' || true); \
	 test "$$changed" -eq 1 || { echo "plant $*: the edit changed $$changed lines of $$file, not 1"; exit 1; }; \
	 diff rtl/top/$$file $$dir/rtl/$$file | sed -n 's/^[<>]/plant $*: &/p'; \
	 grep -v '^ *$$' rtl/files.f | sed "s|^rtl/top/$$file$$|$$dir/rtl/$$file|" > $$dir/rtl.f; \
	 grep -qx "$$dir/rtl/$$file" $$dir/rtl.f || { echo "plant $*: $$file is not in the file list"; exit 1; }
	-$(call sim_recipe,handshake_tb,$(HANDSHAKE_STAGED),$(HANDSHAKE_ARGS),handshake_plant_$*)
	@$(call handshake_plant_verdict,$*)
