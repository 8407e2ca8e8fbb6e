#!/usr/bin/env bash
# ============================================================================
# run_fault.sh : bench runs on a faulty copy of the RTL
# ============================================================================
# Usage: tests/faults/bench/run_fault.sh PATCH [RUN ...]
# Applies PATCH to a copy of rtl/ under build/bench_faults and runs the bench
# on it. The fault is caught when every named run fails (any run, if none is
# named), and the script exits 0 only then. LEVEL=nsv1050 runs the copy at
# the 1.05 GHz grade's period.
set -uo pipefail
cd "$(dirname "$0")/../../.."

patch_file=${1:?usage: run_fault.sh PATCH [RUN ...]}
shift
level=${LEVEL:-nsv}
name=$(basename "$patch_file" .patch)
copy=build/bench_faults/$level/$name

case $level in
  nsv)     design=design.json ;;
  nsv1050) design=signoff/nsv1050.design.json ;;
  *)       echo "run_fault: unknown level $level"; exit 2 ;;
esac

# Faulty copy
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$copy/rtl"
if ! patch -s -p1 --no-backup-if-mismatch -F0 -d "$copy" < "$patch_file"; then
  echo "run_fault: $patch_file does not apply to rtl/"
  exit 2
fi
if diff -rq rtl "$copy/rtl" > /dev/null; then
  echo "run_fault: $patch_file changes nothing"
  exit 2
fi

python3 - "$design" "$copy" <<'PYTHON'
import json, sys
design_file, copy = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))
design["files"] = [f"{copy}/{path}" if path.startswith("rtl/") else path for path in design["files"]]
json.dump(design, open(f"{copy}/design.json", "w"), indent=2)
PYTHON

cat > "$copy/$level.toml" <<TOML
include = ["signoff/$level.limits.toml", "signoff/nsv_block.toml"]
design = "$copy/design.json"
TOML

# Bench on the copy
signoff run "$copy/$level.toml" --only design,bench -v --out "$copy/signoff" > "$copy/signoff.log" 2>&1
grep -E "^(PASS|FAIL)  (design|bench)|run/test=" "$copy/signoff.log" | sed 's/^ *//'
if ! grep -q "^PASS  design" "$copy/signoff.log"; then
  echo "run_fault: the design check did not pass on the copy, see $copy/signoff.log"
  exit 2
fi

failed=$(grep -oE "fail run/test=[a-z_]+" "$copy/signoff.log" | sed 's/.*test=//' | sort -u)
if [ -z "$failed" ]; then
  echo "run_fault: MISSED $name, every run passed"
  exit 1
fi
for run in "$@"; do
  if ! grep -qx "$run" <<< "$failed"; then
    echo "run_fault: MISSED $name in run $run"
    exit 1
  fi
done
echo "run_fault: CAUGHT $name in:" $failed
