#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist: NETLIST OUT_DIR [FLOW_CHAIN_REPORT]
# The simulator comes from SIM_RUN and SIM_NETLIST_OPTIONS, the chain count
# from CHAINS.
set -u
netlist="$1"
out="$2"
flow_report="${3:-}"
mkdir -p "$out"

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}
for variable in SIM_RUN CHAINS; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -z "$flow_report" ] || [ -s "$flow_report" ] || fail "no chain report $flow_report"

# Cell models for every threshold flavor, made at run time outside the repository
python3 scripts/signoff/cell_models.py --out "$out/asap7_cells.v" || fail "cell models not made"

# Chains traced in the netlist
python3 scripts/signoff/scan_chains.py "$netlist" --chains "$CHAINS" ${flow_report:+--flow-report "$flow_report"} \
  --include "$out/scan_chains.svh" --report "$out/chains.rpt" || exit 1

# shellcheck disable=SC2086
timeout 1200 $SIM_RUN ${SIM_NETLIST_OPTIONS:-} "$out/asap7_cells.v" rtl/macros/fakeram_256x64.v \
  rtl/macros/fakeregfile_128x64.v "$netlist" scripts/signoff/scan_shift_tb.sv +incdir+"$out" \
  --top scan_shift_tb --seed 1 > "$out/simulation.log" 2>&1
status=$?
grep -E "^(shifting|chain [0-9]+:)" "$out/simulation.log"
[ $status -eq 124 ] && fail "the simulation timed out"
if [ $status -ne 0 ] || [ "$(grep -c '^SCAN SHIFT PASS$' "$out/simulation.log")" != 1 ]; then
  tail -5 "$out/simulation.log"
  fail "the simulation ended with status $status, see $out/simulation.log"
fi
echo "SCAN SHIFT PASS: $CHAINS chains of $netlist"
