#!/usr/bin/env bash
# ==== reset_sim.sh: four-state simulation of the reset check ================

# Words: the file list, the log, then plusargs of the run. Poppy starts every
# register and memory at X, which the check relies on, and its exit code is
# passed on.
set -uo pipefail

files=$1
log=$2
shift 2

poppy sim -f "$files" --top nsv_reset_tb --threads 4 --build-threads 4 --seed 1 "$@" > "$log" 2>&1
