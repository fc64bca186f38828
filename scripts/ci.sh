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
# Both patch sets on a copy and the mutants of the freeze logic.
step r13-source make counter-freeze-source
step r13-mutants make counter-freeze-mutants counter-freeze-mutants-fault

# FUNCTION OF RELEASE 1.6
# The three patch sets on a copy, its model tests, every bench run in the simulator, the new APB
# sweep failing on release 1.3's RTL, the mutants of the crossing mend, the gate check and the
# sign-off command's function checks.
step r16-source make crossing-reset-source
step r16-model make crossing-reset-model
step r16-bench make crossing-reset-bench
step r16-on-r13 make crossing-reset-bench-release-1-3
step r16-mutants make crossing-reset-mutants crossing-reset-mutants-fault
step r16-gates make crossing-reset-gate-check
step r16-signoff signoff run signoff/uoc_crossing_reset.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-r16-bench

# LAYOUT THROUGH PLACEMENT
step flow make flow-ci
step equivalence make equiv
step equiv-fault make equiv-fault
step early signoff run signoff/uoc.toml --early build/uoc/10_detail.def --out build/ci/signoff-early

# 850 MHZ PART OF RELEASE 1.6 THROUGH PLACEMENT
# Release 1.2's stages on the release 1.6 RTL, with the port strip, spare cells and regrouped
# chains, the floorplan check and its faults, equivalence, and the early check.
step r16-flow make crossing-reset-ci
step r16-early signoff run signoff/uoc_crossing_reset.toml --early build/crossing_reset/10_detail.def --out build/ci/signoff-r16-early

# 1.0 GHZ CONSTRAINTS
# Synthesis at 1,000 ps and the sign-off command's early run on its netlist, which reads the 1.0 GHz
# constraints of both modes. The 1.0 GHz layout is left to make signoff.
step r14-early make uoc-1ghz-ci

# COMPACT PART THROUGH PLACEMENT
# The compact part's flow with its floorplan check and faults, equivalence of its placed netlist,
# and the early check on its placed database.
step rc-flow make uoc-compact-ci
step rc-early signoff run signoff/uoc_compact.toml --early build/uoc_compact/10_detail.def --out build/ci/signoff-compact-early

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
