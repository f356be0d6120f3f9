#!/usr/bin/env bash
# Clock-path slew at each corner and mode, against each mode's limit.
# Environment: PNR_RUN, OWN_LAYOUT, OWN_SDC_DIR (one MODE.sdc a mode),
# OWN_MODES, OWN_SPEF_SS and OWN_SPEF_FF (empty before routing), GRADE.
set -u
out="$1"
mkdir -p "$out"
fail() {
  echo "FAIL clock_slew: $*"
  exit 1
}
[ -n "${PNR_RUN:-}" ] || fail "PNR_RUN is not set"
[ -n "${GRADE:-}" ] || fail "GRADE is not set"

# Project constraints that a file sources, the speed grade's by GRADE
sourced() {
  sed -n 's/^ *source  *\(constraints\/[^ ]*\.sdc\).*/\1/p' "$1" | sed 's/\$grade/'"$GRADE"'/g' | sort -u
}
sdc_files=$(for mode in $OWN_MODES; do echo "$OWN_SDC_DIR/$mode.sdc"; done)
for file in $sdc_files; do
  [ -s "$file" ] || fail "no constraints $file"
  for part in $(sourced "$file"); do [ -s "$part" ] || fail "no constraints $part, which $file sources"; done
done

# The limit as each mode's constraints state it, sourced files included.
# A mode without one fails: the specification's trees are built to it.
limit_of() {
  local file="$1"
  cat "$file" $(sourced "$file") \
    | grep -E '^ *set_max_transition' | grep -e '-clock_path' \
    | sed -n 's/.*set_max_transition  *\([0-9.][0-9.]*\).*/\1/p' | sort -g | head -n 1
}
for mode in $OWN_MODES; do
  [ -n "$(limit_of "$OWN_SDC_DIR/$mode.sdc")" ] \
    || fail "no set_max_transition -clock_path in $OWN_SDC_DIR/$mode.sdc or the files it sources"
done

failed=0
for mode in $OWN_MODES; do
  for corner in SS FF; do
    spef_variable="OWN_SPEF_$corner"
    log="$out/$mode.$corner.log"
    limit=$(limit_of "$OWN_SDC_DIR/$mode.sdc")
    echo "$mode: clock-path slew limit $limit ps"
    OWN_CORNER=$corner OWN_MODE=$mode OWN_SLEW_LIMIT=$limit OWN_SDC="$OWN_SDC_DIR/$mode.sdc" \
      OWN_SPEF="${!spef_variable:-}" timeout 1200 $PNR_RUN scripts/signoff/clock_slew.tcl > "$log" 2>&1
    status=$?
    grep -E '^(over:|PASS|FAIL|[a-z]+ (SS|FF):)' "$log"
    if [ $status -ne 0 ] || ! grep -q '^PASS clock_slew' "$log"; then failed=$((failed + 1)); fi
  done
done
[ $failed -eq 0 ] || fail "$failed corner and mode runs over the limit or not run, see $out"
echo "PASS clock_slew: every clock-tree pin within its mode's limit in $(echo $OWN_MODES) at SS and FF"
