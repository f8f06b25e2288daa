#!/usr/bin/env bash
# ============================================================================
# ci_test.sh  Checks run on every landing
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# The function checks of both levels run beside the slice's placement, the
# top's synthesis and the slice's hand-over reachability, each with threads
# of its own. The flow lane's steps are mostly single-threaded and end
# first, after which the two function lanes have the machine's 15 cores to
# themselves.
threads=${CI_THREADS:-8}
function_threads=${CI_FUNCTION_THREADS:-6}
reach_jobs=${CI_REACH_JOBS:-4}
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
failures=()

# Verdict of one signoff run: its last line
signoff_step() {
  local out=$1
  local jobs=$2
  shift 2
  mkdir -p "$(dirname "$out")"
  signoff run "$@" -j "$jobs" --out "$out" > "$out.log" 2>&1
  local status=$?
  cat "$out.log"
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# One step into its own log and status file
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.out" 2>&1; then
    echo "pass $((SECONDS - start))" > "$logs/$name.status"
  else
    echo "FAIL $((SECONDS - start))" > "$logs/$name.status"
  fi
}

# Steps in order, each stopping at its first failure
run_lane() {
  local name=$1
  shift
  local step
  for step in "$@"; do
    run_step "$step" "step_$step"
    grep -q '^pass' "$logs/$step.status" || break
  done
}

# Log and verdict of one step; a step that never ran fails
report() {
  local name=$1
  echo "=== $name"
  [ -e "$logs/$name.out" ] && cat "$logs/$name.out"
  local verdict="FAIL (not run)"
  if [ -e "$logs/$name.status" ]; then
    read -r word seconds < "$logs/$name.status"
    verdict="$word ($seconds s)"
  fi
  echo "=== $name: $verdict"
  if [[ $verdict == pass* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Steps
step_model-test()      { make model-test; }
step_check-vectors()   { make check-vectors; }
step_slice-function()  { signoff_step $logs/rfc_slice.function "$function_threads" signoff/rfc_slice.toml --only lock,design,bench,mutants,coverage; }
step_ctrl-source()     { make ctrl-source; }
step_top-function()    { signoff_step $logs/manacor_rfc_ctrl.function "$function_threads" signoff/manacor_rfc_ctrl.toml --only lock,design,bench,mutants,coverage; }
step_slice-place()     { make slice-place FLOW_CORES="$threads"; }
step_slice-early()     { signoff_step $logs/rfc_slice.early "$threads" signoff/rfc_slice.toml --early build/flow/results/asap7/rfc_slice/base/3_place.odb; }
step_slice-floorplan() { make slice-check FLOW_CORES="$threads"; }
step_slice-views()     { make slice-abstract ABSTRACT_STAGE=place FLOW_CORES="$threads"; }
step_top-synth()       { make top-synth FLOW_CORES="$threads"; }
step_top-early()       { signoff_step $logs/manacor_rfc.early "$threads" signoff/manacor_rfc.toml --early build/flow/results/asap7/manacor_rfc/base/1_2_yosys.v; }
step_top-resynth()     { make top-resynth-ctrl FLOW_CORES="$threads"; }
step_ctrl-early()      { signoff_step $logs/manacor_rfc_ctrl.early "$threads" signoff/manacor_rfc_ctrl.toml --early build/flow/results/asap7/manacor_rfc/resynth_ctrl/1_2_yosys.v; }
step_handover-reach()  { make handover-reach REACH_JOBS="$reach_jobs" REACH_OUT=$logs/handover-reach; }

rm -f "$logs"/*.status "$logs"/*.out
start=$SECONDS

# Model and vectors, then four lanes side by side: the function checks of
# the slice and of the final top's patched RTL, the slice through global
# placement followed by the top's start and ECO netlists on views of the
# placed slice, and the slice's pass hand-over reachability
run_lane model model-test check-vectors
run_lane slice slice-function &
run_lane top ctrl-source top-function &
run_lane flow slice-place slice-early slice-floorplan slice-views top-synth top-early top-resynth ctrl-early &
run_lane reach handover-reach &
wait

for name in model-test check-vectors slice-function ctrl-source top-function \
            slice-place slice-early slice-floorplan slice-views top-synth top-early top-resynth ctrl-early \
            handover-reach; do
  report "$name"
done

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s (flow $threads threads, function checks $function_threads each, reachability $reach_jobs searches)"
[ "$failed" -eq 0 ]
