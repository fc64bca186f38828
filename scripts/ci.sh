#!/usr/bin/env bash
# Continuous integration steps, run from the repository root by make ci.
set -u

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-14s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-14s %5d s\n' "$name" $((SECONDS - start))
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# FUNCTION
step model python3 model/test_model.py
step signoff-bench signoff run signoff/uoc.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-bench
step pointers make pointer-check pointer-check-fault
step gates make gate-check gate-check-fault

# FUNCTION OF RELEASE 1.1
# The patched copy of the RTL, testbench and model, with the same checks.
step eco-source make eco-source
step eco-model python3 build/defeature/source/model/test_model.py
step eco-mutants make eco-mutants eco-mutants-fault
step eco-bench signoff run signoff/uoc_defeature.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-eco-bench

# LAYOUT THROUGH PLACEMENT
step flow make flow-ci
step equivalence make equiv
step equiv-fault make equiv-fault
step early signoff run signoff/uoc.toml --early build/uoc/10_detail.def --out build/ci/signoff-early

# RELEASE 1.2 THROUGH PLACEMENT
# Release 1.1's function on the new floorplan, with the port strip, spare cells and regrouped
# chains, the floorplan check and its faults, equivalence, and the early check.
step r12-flow make clock-power-ci
step r12-early signoff run signoff/uoc_clock_power.toml --early build/clock_power/10_detail.def --out build/ci/signoff-r12-early

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
