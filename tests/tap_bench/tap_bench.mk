# Directed TAP bench, on the working tree's RTL and on release 3.0's TAP
TAP_BENCH := tb/tap_bist_tb.sv
TAP_BENCH_ARGS := +period_ns=5.714

.PHONY: tap-bench tap-bench-bad
tap-bench:
	$(call sim_recipe,tap_bist_tb,$(TAP_BENCH),$(TAP_BENCH_ARGS),tap_bench)

# Release 3.0's TAP acts on MBIST_CTRL only at rising edges after Update-DR and keeps the request
# through Test-Logic-Reset, so the bench must end in BENCH FAIL with the errors of both scenarios,
# having run every scenario without an error of its own. The run's own last-line check is expected
# to fail and is ignored; the lines after it judge the log.
TAP_BAD_DIR := build/sim/tap_bench_bad
TAP_BAD_SCENARIOS := update_dr_stopped_tck tms_reset_during_bist
tap-bench-bad: override FILE_LIST = $(TAP_BAD_DIR)/rtl.f
tap-bench-bad:
	@rm -rf $(TAP_BAD_DIR) && mkdir -p $(TAP_BAD_DIR)
	@set -e -o pipefail; grep -v '^ *$$' rtl/files.f | sed 's|^rtl/top/jtag_tap.sv$$|tests/release_3_0/jtag_tap.sv|' \
	   > $(TAP_BAD_DIR)/rtl.f
	@grep -qx 'tests/release_3_0/jtag_tap.sv' $(TAP_BAD_DIR)/rtl.f \
	   || { echo "tap-bench-bad: rtl/top/jtag_tap.sv is not in the file list"; exit 1; }
	@test -s tests/release_3_0/jtag_tap.sv || { echo "tap-bench-bad: no tests/release_3_0/jtag_tap.sv"; exit 1; }
	-$(call sim_recipe,tap_bist_tb,$(TAP_BENCH),$(TAP_BENCH_ARGS),tap_bench_bad)
	@log=$(TAP_BAD_DIR)/sim.log; \
	 test -s $$log || { echo "tap-bench-bad: no log"; exit 1; }; \
	 summary=$$(grep '^SUMMARY ' $$log | tail -n 1); \
	 test -n "$$summary" || { echo "tap-bench-bad: no SUMMARY line"; exit 1; }; \
	 value() { echo "$$summary" | sed -n "s/.* $$1=\([0-9][0-9]*\).*/\1/p"; }; \
	 for key in scenarios planned errors bench_errors; do \
	   test -n "$$(value $$key)" || { echo "tap-bench-bad: no $$key in: $$summary"; exit 1; }; done; \
	 test "$$(tail -n 1 $$log)" = "BENCH FAIL" || { echo "tap-bench-bad: the last line is not BENCH FAIL"; exit 1; }; \
	 test "$$(value planned)" -gt 0 -a "$$(value scenarios)" -eq "$$(value planned)" \
	   || { echo "tap-bench-bad: $$(value scenarios) of $$(value planned) scenarios ran"; exit 1; }; \
	 test "$$(value bench_errors)" -eq 0 || { echo "tap-bench-bad: the bench reported errors of its own"; exit 1; }; \
	 for scenario in $(TAP_BAD_SCENARIOS); do \
	   grep -q "^SCENARIO $$scenario FAIL " $$log || { echo "tap-bench-bad: scenario $$scenario did not fail"; exit 1; }; \
	   grep -m 1 "^ERROR $$scenario: " $$log || { echo "tap-bench-bad: no error of scenario $$scenario"; exit 1; }; \
	 done; \
	 grep '^SCENARIO ' $$log; \
	 echo "tap-bench-bad: release 3.0's TAP fails as it must ($$summary)"
