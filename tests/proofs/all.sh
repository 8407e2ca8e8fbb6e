#!/usr/bin/env bash
# ============================================================================
# all.sh : every equivalence proof of the mutant survivors
# ============================================================================
# Each line gives the outcome that the proof must end with and its command.
# A harmful variant must fail with a counterexample, so that no proof passes
# for want of a difference, and a variant that fails to build counts as a
# miss. Logs go to build/proofs/all.
set -uo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/proofs/all

proofs=(
  "pass s0_m98      sby -f --sequential --prefix build/proofs/s0_m98 tests/proofs/s0_m98.sby"
  "pass s2_m7       bash tests/proofs/run_proof.sh tests/faults/bench/s2_m7.patch tests/proofs/s2_m7_fadd.ys"
  "pass s2_m18      bash tests/proofs/run_proof.sh tests/faults/bench/s2_m18.patch tests/proofs/s2_m18_fma.ys"
  "pass s2_m97      bash tests/proofs/run_proof.sh tests/faults/bench/s2_m97.patch tests/proofs/s2_m97_ring.sby"
  "pass s3_m8       python3 tests/proofs/s3_m8.py"
  "pass s3_m10      python3 tests/proofs/s3_m10.py"
  "fail s3_m10_open python3 tests/proofs/s3_m10.py --spacing 7"
  "pass s3_c94      python3 tests/proofs/s3_c94.py"
  "fail s3_c94_open python3 tests/proofs/s3_c94.py --no-reset"
  "pass s4_m5       python3 tests/proofs/s4_m5.py"
  "pass s4_m24      python3 tests/proofs/s4_m24.py"
  "fail s4_m24_open python3 tests/proofs/s4_m24.py --free-ground-field"
  "pass s4_c91      python3 tests/proofs/s4_c91.py"
  "fail s4_c91_open python3 tests/proofs/s4_c91.py --free-config-write"
  "pass s4_c106     python3 tests/proofs/s4_c106.py"
  "fail s4_c106_open python3 tests/proofs/s4_c106.py --held-release"
)

passed=0
failed=0
for entry in "${proofs[@]}"; do
  read -r expected name command <<< "$entry"
  start=$(date +%s)
  nice $command > "build/proofs/all/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if { [ "$expected" = pass ] && [ $status -eq 0 ]; } ||
     { [ "$expected" = fail ] && [ $status -ne 0 ] && grep -qE "Networks are not equivalent|was asserted in frame|failed assertion" "build/proofs/all/$name.log"; }; then
    echo "ok    $name ($expected as expected, ${seconds} s)"
    passed=$((passed + 1))
  else
    echo "MISS  $name (expected $expected, exit $status, ${seconds} s), see build/proofs/all/$name.log"
    failed=$((failed + 1))
  fi
done
echo "$passed proofs as expected, $failed not"
test $failed -eq 0
