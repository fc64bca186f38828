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
# The patched copy and the mutants of its new logic. Its model tests and the sign-off command's
# function checks run on release 1.3's copy below, which holds release 1.1's function and tests.
step eco-source make eco-source
step eco-mutants make eco-mutants eco-mutants-fault

# FUNCTION OF RELEASE 1.3
# Both patch sets on a copy, its model tests, every bench run in the simulator, the mutants of the
# freeze logic and the sign-off command's function checks.
step r13-source make counter-freeze-source
step r13-model make counter-freeze-model
step r13-bench make counter-freeze-bench
step r13-mutants make counter-freeze-mutants counter-freeze-mutants-fault
step r13-gates make counter-freeze-gate-check
step r13-signoff signoff run signoff/uoc_counter_freeze.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-r13-bench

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

# RELEASE 1.4 CONSTRAINTS
# Synthesis at 1,000 ps and the sign-off command's early run on its netlist, which reads the 1.0 GHz
# constraints of both modes. The 1.0 GHz layout is left to make signoff.
step r14-early make uoc-1ghz-ci

# RELEASE 1.5 THROUGH PLACEMENT
# The compact part's flow with its floorplan check and faults, equivalence of its placed netlist,
# and the early check on its placed database.
step rc-flow make uoc-compact-ci
step rc-early signoff run signoff/uoc_compact.toml --early build/uoc_compact/10_detail.def --out build/ci/signoff-compact-early

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
