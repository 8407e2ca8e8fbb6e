#!/usr/bin/env bash
# ============================================================================
# run.sh : every formal proof under tests/proofs
# ============================================================================
cd "$(dirname "$0")/../.." && for proof in tests/proofs/*.sby; do nice sby -f --sequential --prefix "build/proofs/$(basename "$proof" .sby)" "$proof" || exit 1; done
