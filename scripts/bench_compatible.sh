#!/usr/bin/env bash
# ============================================================================
# bench_compatible.sh : compatibility run of the bench at both levels
# ============================================================================
# Usage: scripts/bench_compatible.sh [LEVEL ...]
# Runs +test=compatible on the case folder COMPATIBLE_CASES (default
# tests/cases/release15) at each level (default nsv and nsv1050), from a
# copy of the level's design description whose bench holds that run alone.
# Exits 0 only when the run passes at every level.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=${COMPATIBLE_CASES:-tests/cases/release15}
out=${COMPATIBLE_DIR:-build/compatible}
levels=${*:-nsv nsv1050}
result=0

for level in $levels; do
  case $level in
    nsv)     design=design.json ;;
    nsv1050) design=signoff/nsv1050.design.json ;;
    *)       echo "bench_compatible: unknown level $level"; exit 2 ;;
  esac
  folder=$out/$level
  rm -rf "$folder"
  mkdir -p "$folder"

  python3 - "$design" "$cases" "$folder/design.json" <<'PYTHON'
import json, sys
design_file, cases, copy = sys.argv[1:]
design = json.load(open(design_file))
design["bench"]["plusargs"] = [f"+test=compatible +cases={cases}"]
design["bench"]["data"] = [cases]
json.dump(design, open(copy, "w"), indent=2)
PYTHON

  cat > "$folder/$level.toml" <<TOML
include = ["signoff/$level.limits.toml", "signoff/nsv_block.toml"]
design = "$folder/design.json"
TOML

  signoff run "$folder/$level.toml" --only design,bench -v --out "$folder/signoff" > "$folder/signoff.log" 2>&1
  grep -E "^(PASS|FAIL)  (design|bench)|run/test=" "$folder/signoff.log" | sed 's/^ *//'
  seconds=$(python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print(r["checks"]["bench"]["figures"]["rtl_simulation_s"]["value"])' \
            "$folder/signoff/report.json" 2>/dev/null || echo unknown)
  if grep -q "^PASS  design" "$folder/signoff.log" && grep -q "^PASS  bench" "$folder/signoff.log"; then
    echo "bench_compatible: $level PASS, RTL simulation $seconds s"
  else
    echo "bench_compatible: $level FAIL, see $folder/signoff.log"
    result=1
  fi
done
exit $result
