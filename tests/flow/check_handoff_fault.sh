#!/usr/bin/env bash
# ==== check_handoff_fault.sh: the hand-off view check must fail on bad views ==
# Three faults: the slow view given as the fast one (what a fast view written
# with both corners loaded looks like), a slow view cut short, and the
# top-level read-back of that cut view (VIEW_TOOL, with the abstract and
# netlist of HANDOFF_DIR).
set -uo pipefail

slow=$1
fast=$2
shift 2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

if python3 scripts/check_handoff.py --slow "$slow" --fast "$slow" "$@" > "$work/same.log" 2>&1; then
  echo "check_handoff: passed with the slow view as the fast one"; status=1
else
  echo "check_handoff: fails with the slow view as the fast one: $(grep -c '^FAIL' "$work/same.log") lines"
fi

head -c $(( $(stat -c %s "$slow") / 2 )) "$slow" > "$work/cut.lib"
if python3 scripts/check_handoff.py --slow "$work/cut.lib" --fast "$fast" "$@" > "$work/cut.log" 2>&1; then
  echo "check_handoff: passed with a slow view cut short"; status=1
else
  echo "check_handoff: fails with a slow view cut short: $(head -1 "$work/cut.log")"
fi
if [ -n "${VIEW_TOOL:-}" ] && [ -n "${HANDOFF_DIR:-}" ]; then
  mkdir -p "$work/views"
  cp "$HANDOFF_DIR/nsv.lef" "$HANDOFF_DIR/nsv.v" "$work/views/"
  cp "$work/cut.lib" "$work/views/nsv_ss.lib"
  if MODEL_NAME=ss HANDOFF_DIR="$work/views" TOP_DIR="$work" $VIEW_TOOL -no_init -exit flow/scripts/handoff_top.tcl \
       > "$work/top.log" 2>&1 && grep -q 'HANDOFF TOP' "$work/top.log"; then
    echo "handoff_top: passed on a cut view"; status=1
  else
    echo "handoff_top: fails on a cut view: $(grep -m1 -E 'ERROR|Error' "$work/top.log")"
  fi
else
  echo "handoff_top: VIEW_TOOL or HANDOFF_DIR not given"; status=1
fi
exit $status
