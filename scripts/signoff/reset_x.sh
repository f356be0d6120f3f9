#!/usr/bin/env bash
# Four-state reset simulation: reset_x.sh rtl FILES.f OUT_DIR | reset_x.sh netlist NETLIST OUT_DIR
# The simulator comes from SIM_RUN and SIM_NETLIST_OPTIONS.
set -u
kind="$1"
source_file="$2"
out="$3"
mkdir -p "$out"

fail() {
  echo "RESET X FAIL: $*"
  exit 1
}
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set"
[ -s "$source_file" ] || fail "no $kind input $source_file"

case "$kind" in
  rtl)
    # The kit's clock gate model needs a primitive, so the RTL takes our own
    inputs="-f $source_file tests/models/ICGx1_ASAP7_75t_R.v"
    ;;
  netlist)
    python3 scripts/signoff/cell_models.py --out "$out/asap7_cells.v" || fail "cell models not made"
    inputs="${SIM_NETLIST_OPTIONS:-} $out/asap7_cells.v rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v $source_file"
    ;;
  *)
    fail "the input kind is rtl or netlist, not $kind"
    ;;
esac

# shellcheck disable=SC2086
timeout 900 $SIM_RUN $inputs scripts/signoff/reset_x_tb.sv --top reset_x_tb --seed 1 > "$out/simulation.log" 2>&1
status=$?
grep -E "^(recovered|sample_ready did not|[a-z_]+: (pass|FAIL))" "$out/simulation.log"
[ $status -eq 124 ] && fail "the simulation timed out"
if [ $status -ne 0 ] || [ "$(grep -c '^RESET X PASS$' "$out/simulation.log")" != 1 ]; then
  fail "control outputs unknown or the run ended with status $status, see $out/simulation.log"
fi
echo "RESET X PASS: $kind $source_file"
