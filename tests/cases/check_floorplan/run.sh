#!/bin/sh
# Negative cases of the floorplan check: each must fail on its own item.
placed_def=$1
work=${TMPDIR:-/tmp}/check_floorplan_cases.$$
mkdir -p "$work"
status=0

expect_failure() {
  name=$1
  item=$2
  shift 2
  if env "$@" openroad -exit -no_init scripts/check_floorplan.tcl > "$work/$name.log" 2>&1; then
    echo "$name: the check passed a bad input"
    status=1
  elif grep -q "^FAIL $item:" "$work/$name.log"; then
    echo "$name: failed on $item as expected"
  else
    echo "$name: failed, but not on $item"
    tail -5 "$work/$name.log"
    status=1
  fi
}

expect_failure wrong_layers settings.signal_layers \
  CHECK_SETTINGS=tests/cases/check_floorplan/wrong_layers.tcl CHECK_DEF="$placed_def" CHECK_STAGE=place

python3 tests/cases/check_floorplan/move_into_notch.py "$placed_def" "$work/notch.def" || exit 1
expect_failure cell_in_notch notch.cells \
  CHECK_SETTINGS=flow/settings.tcl CHECK_DEF="$work/notch.def" CHECK_STAGE=place

rm -rf "$work"
exit $status
