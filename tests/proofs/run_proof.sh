#!/usr/bin/env bash
# ============================================================================
# run_proof.sh : equivalence proof of a faulty copy of the RTL
# ============================================================================
# Usage: tests/proofs/run_proof.sh PATCH SCRIPT (a Yosys .ys or a SymbiYosys .sby)
# Places the RTL under build/proofs/NAME/gold and the copy with PATCH under
# build/proofs/NAME/gate, then runs the Yosys script SCRIPT in that folder.
# The script ends with an assertion of the proof, so the exit code is 0 only
# when the proof is decided and holds.
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)

patch_file=${1:?usage: run_proof.sh PATCH SCRIPT}
script=${2:?usage: run_proof.sh PATCH SCRIPT}
name=$(basename "$script")
name=${name%.*}
work=build/proofs/$name

rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
cp -r rtl "$work/gold/rtl"
cp -r rtl "$work/gate/rtl"
if ! patch -s -p1 --no-backup-if-mismatch -F0 -d "$work/gate" < "$patch_file"; then
  echo "run_proof: $patch_file does not apply to rtl/"
  exit 2
fi
if diff -rq "$work/gold/rtl" "$work/gate/rtl" > /dev/null; then
  echo "run_proof: $patch_file changes nothing"
  exit 2
fi

cd "$work"

# A SymbiYosys task runs from its own copy, with the proof files next to it
if [[ $script == *.sby ]]; then
  cp -r "$root/tests/proofs" proofs
  cp "$root/$script" "$name.sby"
  timeout 3600 sby -f "$name.sby" > sby.log 2>&1
  status=$?
  grep -E "summary|DONE|Status|failed|Assert failed|PASS|FAIL" sby.log | tail -12
  if [ $status -eq 0 ] && grep -q "DONE (PASS" sby.log; then
    echo "run_proof: PROVED $name ($work/sby.log)"
    exit 0
  fi
  echo "run_proof: NOT PROVED $name ($work/sby.log)"
  exit 1
fi

if timeout 1800 yosys -q -l proof.log -s "$root/$script" > /dev/null 2>&1; then
  grep -E "^(Proved|Found|Induction|SAT|Trying|   Found and proved)" proof.log | tail -5
  echo "run_proof: PROVED $name ($work/proof.log)"
  exit 0
fi
tail -20 proof.log
echo "run_proof: NOT PROVED $name ($work/proof.log)"
exit 1
