#!/bin/bash
# Copies release 3.0's TAP and register ring (rtl/top at 2d9b10f) into tests/release_3_0, the bad
# inputs of the TAP and ring benches.
set -euo pipefail
cd "$(dirname "$0")/../.."
for module in jtag_tap config_ring; do
  { echo "// Release 3.0's $module (rtl/top/$module.sv at 2d9b10f), copied by tests/release_3_0/refresh.sh for the TAP and ring benches' bad inputs; do not edit"
    git show "2d9b10f:rtl/top/$module.sv"; } > "tests/release_3_0/$module.sv"
done
