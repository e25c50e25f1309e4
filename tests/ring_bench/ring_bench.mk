# Ring reset bench, on the working tree's RTL at three core clock periods and on release 3.0's ring
RING_BENCH := tb/ring_reset_tb.sv
RING_BENCH_PERIODS := 5.714 8 10
RING_BENCH_KEYS := scenarios planned tries committed missed edge3_missed edge4_missed bench_errors

# Reads the run's SUMMARY line into shell function value(); $(1) is the run's folder
define ring_bench_summary
log=$(1)/sim.log; \
 test -s $$log || { echo "$(1): no log"; exit 1; }; \
 summary=$$(grep '^SUMMARY ' $$log | tail -n 1); \
 test -n "$$summary" || { echo "$(1): no SUMMARY line"; exit 1; }; \
 value() { echo "$$summary" | sed -n "s/.* $$1=\([0-9][0-9]*\).*/\1/p"; }; \
 for key in $(RING_BENCH_KEYS); do \
   test -n "$$(value $$key)" || { echo "$(1): no $$key in: $$summary"; exit 1; }; done; \
 test "$$(value planned)" -gt 0 -a "$$(value scenarios)" -eq "$$(value planned)" \
   || { echo "$(1): $$(value scenarios) of $$(value planned) scenarios ran"; exit 1; }; \
 test "$$(value tries)" -gt 0 || { echo "$(1): no update tries"; exit 1; }
endef

.PHONY: ring-bench ring-bench-bad $(addprefix ring-bench-,$(RING_BENCH_PERIODS))
ring-bench: $(addprefix ring-bench-,$(RING_BENCH_PERIODS))
$(addprefix ring-bench-,$(RING_BENCH_PERIODS)): ring-bench-%:
	$(call sim_recipe,ring_reset_tb,$(RING_BENCH),+period_ns=$*,ring_bench_$(subst .,_,$*))
	@$(call ring_bench_summary,build/sim/ring_bench_$(subst .,_,$*)); \
	 test "$$(value missed)" -eq 0 || { echo "ring-bench-$*: $$(value missed) updates missed"; exit 1; }; \
	 echo "ring-bench-$*: $$summary"

# Release 3.0 drops an update on the third or fourth edge after a ring reset, so its run must end
# in BENCH FAIL with errors of update_after_ring_reset, every scenario run and no error of the
# bench's own. The run's own last-line check is expected to fail and is ignored.
RING_BAD_DIR := build/sim/ring_bench_bad
ring-bench-bad: override FILE_LIST = $(RING_BAD_DIR)/rtl.f
ring-bench-bad:
	@rm -rf $(RING_BAD_DIR) && mkdir -p $(RING_BAD_DIR)
	@test -s tests/release_3_0/config_ring.sv || { echo "ring-bench-bad: no tests/release_3_0/config_ring.sv"; exit 1; }
	@grep -v '^ *$$' rtl/files.f | sed 's|^rtl/top/config_ring\.sv$$|tests/release_3_0/config_ring.sv|' > $(RING_BAD_DIR)/rtl.f
	@test "$$(grep -cx 'tests/release_3_0/config_ring.sv' $(RING_BAD_DIR)/rtl.f)" -eq 1 \
	   && ! grep -q '^rtl/top/config_ring\.sv$$' $(RING_BAD_DIR)/rtl.f \
	   || { echo "ring-bench-bad: rtl/top/config_ring.sv not replaced in the file list"; exit 1; }
	-$(call sim_recipe,ring_reset_tb,$(RING_BENCH),+period_ns=5.714,ring_bench_bad)
	@$(call ring_bench_summary,$(RING_BAD_DIR)); \
	 test "$$(tail -n 1 $$log)" = "BENCH FAIL" || { echo "ring-bench-bad: the last line is not BENCH FAIL"; exit 1; }; \
	 test "$$(value bench_errors)" -eq 0 || { echo "ring-bench-bad: the bench reported errors of its own"; exit 1; }; \
	 test "$$(value missed)" -gt 0 -a "$$(grep -c '^ERROR update_after_ring_reset: ' $$log)" -gt 0 \
	   || { echo "ring-bench-bad: release 3.0 missed no update after a ring reset"; exit 1; }; \
	 grep -m 3 '^ERROR update_after_ring_reset: ' $$log | cut -c1-300; \
	 echo "ring-bench-bad: release 3.0 fails as it must ($$summary)"
