#!/usr/bin/env bash
# Runs every line of tb/runs.txt in Poppy, four-state, at the first clock's
# period in DESIGN_JSON (design.json by default), as sign-off runs the bench.
# A run that asks for a random start (+verilator+rand+reset+2) gets the
# design in two states from random values instead.
# Usage: tools/bench_four_state.sh [-j JOBS] [RUN_FILTER]
set -u
cd "$(dirname "$0")/.."

jobs=1
filter=""
while [ $# -gt 0 ]; do
  case "$1" in
    -j) jobs="$2"; shift 2 ;;
    *) filter="$1"; shift ;;
  esac
done

period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "${DESIGN_JSON:-design.json}") || exit 1

out=build/bench/poppy
mkdir -p "$out/logs" "$out/cache"

run_one() {
  local args="$1"
  local name seed options log start end verdict
  name=$(echo "$args" | sed -e 's/+//g' -e 's/ /,/g')
  seed=$(echo "$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  options=""
  if echo "$args" | grep -q 'verilator+rand+reset'; then
    options="--two-state=random:${seed:-1} --two-state-module greipaldin_eq"
    args=$(echo "$args" | sed 's/+verilator+rand+reset+[0-9]*//')
  fi
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 900 poppy sim -f rtl/files.f -f tb/files.f --top greipaldin_eq_tb --timescale 1ns/1ps \
    --cache "$out/cache" --seed "${seed:-1}" $options $args +period_ns=$period_ns > "$log" 2>&1
  end=$(date +%s.%N)
  if [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  printf '%-55s %s %6.1f s  %s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep -E '^(BENCH FAIL|FIGURE)' "$log" | head -2 | tr '\n' ' ')"
}

export -f run_one
export out period_ns

grep -v '^#' tb/runs.txt | grep -e "$filter" | \
  xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$out/summary.txt"

passed=$(grep -c ' PASS ' "$out/summary.txt")
failed=$(grep -c ' FAIL ' "$out/summary.txt")
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
