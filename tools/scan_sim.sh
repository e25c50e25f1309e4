#!/usr/bin/env bash
# Simulator of the scan shift simulation: a file list and the top module
set -euo pipefail
exec poppy sim -f "$1" --top "$2" -nospecify --threads 4
