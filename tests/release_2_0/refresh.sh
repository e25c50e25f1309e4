#!/bin/bash
# Copies release 2.0's top RTL (7d8dccd) into tests/release_2_0 for the status handshake bench's
# bad input and for the lockstep comparison of release 2.1 against 2.0.
set -euo pipefail
cd "$(dirname "$0")/../.."
for module in mag_input line_dealer hit_collector det_queue det_output config_ring jtag_tap queue_march bist_control \
    scan_clocking dill_cfar; do
  { echo "// Release 2.0's $module (rtl/top/$module.sv at 7d8dccd), copied by tests/release_2_0/refresh.sh for the handshake bench and the lockstep comparison; do not edit"
    git show "7d8dccd:rtl/top/$module.sv"; } > "tests/release_2_0/$module.sv"
done
