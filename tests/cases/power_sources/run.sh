#!/bin/sh
# Negative cases of the power-sources check: each bad input must fail it.
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/power_sources
work=${TMPDIR:-/tmp}/power_sources_cases.$$
mkdir -p "$work"
status=0

expect_failure() {
  name=$1
  shift
  if python3 scripts/power_sources.py "$@" > "$work/$name.log" 2>&1; then
    echo "$name: the check passed a bad input"
    status=1
  elif grep -q "power_sources: FAIL" "$work/$name.log"; then
    echo "$name: failed as expected: $(grep 'power_sources: FAIL' "$work/$name.log")"
  else
    echo "$name: failed without the check's message"
    tail -5 "$work/$name.log"
    status=1
  fi
}

# a file that no longer matches the grid
expect_failure stale $case_dir/grid.def $case_dir/stale.toml --check
# a grid without one of the nets
expect_failure no_vss $case_dir/no_vss.def "$work/no_vss.toml"
# no grid at all
expect_failure missing_def $case_dir/absent.def "$work/absent.toml"

rm -rf "$work"
exit $status
