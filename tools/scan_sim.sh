#!/usr/bin/env bash
# ==== scan_sim.sh: netlist simulation of the scan shift check ===============

# Words: the file list, a work folder, then parameters and plusargs. Poppy
# runs the kit's flop models in four states with their specify blocks off,
# and its exit code is passed on.
set -uo pipefail

files=$1
work=$2
shift 2
mkdir -p "$work"

poppy sim -f "$files" --top scan_shift_tb --threads 4 --build-threads 4 --seed 1 \
    -nospecify --timescale 1ns/1ps --cache "$work" "$@"
