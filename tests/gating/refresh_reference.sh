#!/bin/bash
# Copies release 1.1's top RTL (8fb1e72) into tests/gating/release_1_1 for the lockstep comparison.
set -euo pipefail
cd "$(dirname "$0")/../.."
for module in mag_input line_dealer hit_collector det_queue det_output config_ring jtag_tap queue_march bist_control \
    scan_clocking dill_cfar; do
  { echo "// Release 1.1's $module (rtl/top/$module.sv at 8fb1e72), copied by tests/gating/refresh_reference.sh for the lockstep comparison; do not edit"
    git show "8fb1e72:rtl/top/$module.sv"; } > "tests/gating/release_1_1/$module.sv"
done
