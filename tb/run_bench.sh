#!/usr/bin/env bash
# Builds the testbench once in Verilator and runs every line of tb/runs.txt.
# Usage: tb/run_bench.sh [-j JOBS] [--no-build] [RUN_FILTER]
set -u
cd "$(dirname "$0")/.."

jobs=1
build=1
filter=""
while [ $# -gt 0 ]; do
  case "$1" in
    -j) jobs="$2"; shift 2 ;;
    --no-build) build=0; shift ;;
    *) filter="$1"; shift ;;
  esac
done

out=build/bench/verilator
mkdir -p "$out/logs"

if [ "$build" = 1 ]; then
  if [ ! -f rtl/files.f ]; then
    echo "rtl/files.f is missing"
    exit 1
  fi
  echo "building in $out"
  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --x-assign unique --x-initial unique +define+INTERNAL_CHECKS \
       --top-module greipaldin_eq_tb -f rtl/files.f -f tb/files.f \
       --Mdir "$out/obj" -j "$jobs" > "$out/build.log" 2>&1; then
    grep -E '%Error' "$out/build.log" | head -20
    echo "build failed, see $out/build.log"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi

run_one() {
  local args="$1"
  local name
  name=$(echo "$args" | sed -e 's/+//g' -e 's/ /,/g')
  local log="$out/logs/$name.log"
  local start end verdict
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/Vgreipaldin_eq_tb" $args +period_ns=0.714 > "$log" 2>&1
  end=$(date +%s.%N)
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  printf '%-55s %s %6.1f s  %s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep -E '^(BENCH FAIL|FIGURE)' "$log" | head -2 | tr '\n' ' ')"
}

export -f run_one
export out

grep -v '^#' tb/runs.txt | grep -e "$filter" | \
  xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$out/summary.txt"

passed=$(grep -c ' PASS ' "$out/summary.txt")
failed=$(grep -c ' FAIL ' "$out/summary.txt")
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
