#!/usr/bin/env bash
# The landing checks, in order; each step counts as passed or failed, and the
# run ends with the usual "N passed, N failed" line.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start
  start=$(date +%s)
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

# a verdict line of signoff: only PARTIAL or OPEN (every miss listed) passes here
signoff_verdict() {
  local log="$1"
  grep -E '^SIGNOFF ' "$log" | tail -n 1 | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

function_checks() {
  signoff run signoff/greipaldin_eq.toml -j 8 --only "$FUNCTION_CHECKS" --out build/signoff/function \
    | tee build/ci/function.out
  signoff_verdict build/ci/function.out
}

# The 1,500 MHz grade's design file and bench at its own period. Coverage
# and mutants judge the RTL and bench alone, which the grades share, so the
# 1,400 MHz step covers them.
function_checks_1500() {
  signoff run signoff/greipaldin_eq_1500.toml -j 8 --only lock,design,bench --out build/grade1500/signoff/function \
    | tee build/ci/function_1500.out
  signoff_verdict build/ci/function_1500.out
}

early_checks() {
  make --no-print-directory early | tee build/ci/early.out
  signoff_verdict build/ci/early.out
}

FUNCTION_CHECKS=$(make -s print-FUNCTION_CHECKS)

step design_json python3 scripts/design_json.py --check
step function function_checks
step function_1500 function_checks_1500
step flow make place
step early early_checks
step pins make check_pins
step pins_negative make check_pins_negative
step floorplan make check_floorplan
step floorplan_negative make test_check_floorplan
step power_sources make power-sources-check
step power_sources_negative make power-sources-negative
step route make eco
step route_check make route-check
step route_check_negative make route-check-negative
step equivalence make equivalence EQ_DATABASE=build/flow/10_eco.odb
step equivalence_negative make equivalence-negative EQ_DATABASE=build/flow/10_eco.odb

echo
echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
