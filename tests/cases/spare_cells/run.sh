#!/bin/sh
# Spare-cell check and the scan scripts on small cases: the good ones pass,
# and each bad one must fail with exactly the lines given.
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/spare_cells
lef_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef
work=${TMPDIR:-/tmp}/spare_cells_cases.$$
mkdir -p "$work"
status=0

spare_cells() {
  python3 scripts/spare_cells.py "$1" --settings "${2:-$case_dir/settings.tcl}" \
    --lef "$lef_dir/asap7sc7p5t_28_R_1x_220121a.lef" --lef "$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef" \
    --output "$work/listing.csv" --units "$work/units.csv"
}

scan_chains() {
  python3 scripts/signoff/scan_chains.py "$1" --chains 1 --flow-report "$2" \
    --include "$work/chains.svh" --report "$work/chains_out.rpt"
}

scan_description() {
  python3 scripts/handoff/scan_description.py "$1" --chains 1 --flow-report "$2" \
    --period-ps 10000 --output "$work/chains.stil"
}

# expect OUTCOME NAME LINES COMMAND...: OUTCOME pass or fail, and every line
# of LINES printed as it stands
expect() {
  outcome=$1
  name=$2
  printf '%s\n' "$3" > "$work/$name.expected"
  shift 3
  if "$@" > "$work/$name.log" 2>&1; then result=pass; else result=fail; fi
  if [ $result != "$outcome" ]; then
    echo "$name: the check should $outcome, but did not"
    tail -5 "$work/$name.log"
    status=1
    return
  fi
  while read -r line; do
    if ! grep -Fxq -- "$line" "$work/$name.log"; then
      echo "$name: the check did $outcome, but printed no line: $line"
      tail -5 "$work/$name.log"
      status=1
      return
    fi
  done < "$work/$name.expected"
  echo "$name: did $outcome as expected: $(head -n 1 "$work/$name.expected")"
}

# good clusters
expect pass good "PASS spare_cells: 3 clusters, 60 spares (9.19 um2), 12 tie cells, largest register distance 21.90 um" \
  spare_cells $case_dir/clusters.def

# a spare input moved to a functional net
sed -e 's/ ( spare_c00r00_and20 A )//' -e '/^    - lane_tap /s/$/ ( spare_c00r00_and20 A )/' \
  $case_dir/clusters.def > "$work/functional_input.def"
expect fail functional_input "FAIL spare_cells: spare_c00r00_and20 input A is on net lane_tap, not on a tie net of c00r00
FAIL spare_cells: 1 fault" spare_cells "$work/functional_input.def"

# a cluster without one of its NOR gates
sed -e '/^    - spare_c02r00_nor21 /d' -e 's/ ( spare_c02r00_nor21 [AB] )//g' -e 's/^COMPONENTS 80 ;/COMPONENTS 79 ;/' \
  $case_dir/clusters.def > "$work/missing_cell.def"
expect fail missing_cell "FAIL spare_cells: cluster c02r00 has no spare_c02r00_nor21 (NOR2x1_ASAP7_75t_L)
FAIL spare_cells: 1 fault" spare_cells "$work/missing_cell.def"

# a spare buffer driving a functional net
sed -e '/^    - flag_out /s/ + USE SIGNAL ;/ ( spare_c01r01_buf0 Y ) + USE SIGNAL ;/' \
  $case_dir/clusters.def > "$work/output_on_net.def"
expect fail output_on_net "FAIL spare_cells: spare_c01r01_buf0 output Y is on net flag_out
FAIL spare_cells: 1 fault" spare_cells "$work/output_on_net.def"

# a register in the die's far corner
sed -e 's/\(u_status_transfer.flag$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED\) ( 48006 20250 )/\1 ( 84024 54000 )/' \
  $case_dir/clusters.def > "$work/beyond_reach.def"
expect fail beyond_reach "FAIL spare_cells: register u_status_transfer.flag\$_DFF_P_ is 72.23 um from the nearest complete cluster c01r01, beyond 36 um
FAIL spare_cells: 1 fault" spare_cells "$work/beyond_reach.def"

# an unplaced tie cell
sed -e 's/\(- spare_c01r01_tie0 TIELOx1_ASAP7_75t_L\) + PLACED ( [0-9]* [0-9]* ) [A-Z]* ;/\1 + UNPLACED ;/' \
  $case_dir/clusters.def > "$work/unplaced_tie.def"
expect fail unplaced_tie "FAIL spare_cells: spare_c01r01_tie0 is unplaced
FAIL spare_cells: 1 fault" spare_cells "$work/unplaced_tie.def"

# a routing line that cannot be read
sed -e 's/^      NEW M2 ( 41337 4995 ) VIA23$/      NEW M2 ( 41337 4995 ) VIA23 ?/' \
  $case_dir/clusters.def > "$work/unparsed.def"
expect fail unparsed "FAIL spare_cells: $work/unparsed.def line 102: cannot parse 'NEW M2 ( 41337 4995 ) VIA23 ?'" \
  spare_cells "$work/unparsed.def"

# settings without the tie fanout
sed -e '/^set spare_tie_fanout/d' $case_dir/settings.tcl > "$work/settings.tcl"
expect fail no_fanout "FAIL spare_cells: $work/settings.tcl does not set spare_tie_fanout" \
  spare_cells $case_dir/clusters.def "$work/settings.tcl"

# scan chains: spare registers left out, a stray flop or a spare on the chain fails
expect pass chains_good "SCAN CHAINS PASS: 1 chains, 2 scan flops, lengths [2], 2 spare registers (spare_*) left out" \
  scan_chains $case_dir/chains.v $case_dir/chains.rpt
expect pass description_good "SCAN DESCRIPTION PASS: 1 chains, 2 flops, lengths 2 to 2, as the flow's report lists them, 2 spare registers (spare_*) left out" \
  scan_description $case_dir/chains.v $case_dir/chains.rpt

sed -e '/^endmodule/i\ SDFHx1_ASAP7_75t_L stray_reg (.CLK(core_clk), .QN(), .D(second_q), .SE(scan_enable), .SI(data_in));' \
  $case_dir/chains.v > "$work/stray.v"
expect fail chains_stray "SCAN CHAINS FAIL: 1 scan flops are on no chain, such as ['stray_reg']" \
  scan_chains "$work/stray.v" $case_dir/chains.rpt
expect fail description_stray "SCAN DESCRIPTION FAIL: 1 scan flops are on no chain" \
  scan_description "$work/stray.v" $case_dir/chains.rpt

sed -e 's/second_reg/spare_c00r00_reg2/' $case_dir/chains.v > "$work/spare_chained.v"
sed -e 's/second_reg/spare_c00r00_reg2/' $case_dir/chains.rpt > "$work/spare_chained.rpt"
expect fail chains_spare "SCAN CHAINS FAIL: 1 spare registers are on a chain, such as ['spare_c00r00_reg2']" \
  scan_chains "$work/spare_chained.v" "$work/spare_chained.rpt"
expect fail description_spare "SCAN DESCRIPTION FAIL: 1 spare registers are on a chain, such as ['spare_c00r00_reg2']" \
  scan_description "$work/spare_chained.v" "$work/spare_chained.rpt"

rm -rf "$work"
exit $status
