#!/usr/bin/env bash
# ============================================================================
# ci_test.sh  Checks run on every landing
# ============================================================================

set -u
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Verdict of one signoff run: its last line
signoff_step() {
  local out=$1
  shift
  mkdir -p "$(dirname "$out")"
  signoff run "$@" -j "$threads" --out "$out" 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Model and vectors
step model-test       make model-test
step check-vectors    make check-vectors

# Function checks at both levels
step slice-function   signoff_step build/ci/rfc_slice.function   signoff/rfc_slice.toml   --only lock,design,bench,mutants,coverage
step top-function     signoff_step build/ci/manacor_rfc.function signoff/manacor_rfc.toml --only lock,design,bench,mutants,coverage

# Slice through global placement
step slice-place      make slice-place FLOW_CORES="$threads"
step slice-early      signoff_step build/ci/rfc_slice.early signoff/rfc_slice.toml --early build/flow/results/asap7/rfc_slice/base/3_place.odb
step slice-floorplan  make slice-check FLOW_CORES="$threads"

# Top on its synthesized netlist, with views of the placed slice
step slice-views      make slice-abstract ABSTRACT_STAGE=place FLOW_CORES="$threads"
step top-synth        make top-synth FLOW_CORES="$threads"
step top-early        signoff_step build/ci/manacor_rfc.early signoff/manacor_rfc.toml --early build/flow/results/asap7/manacor_rfc/base/1_2_yosys.v

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
