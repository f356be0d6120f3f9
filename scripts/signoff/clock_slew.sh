#!/usr/bin/env bash
# Clock-path slew at each corner and mode, where the constraints limit it.
# Environment: PNR_RUN, OWN_LAYOUT, OWN_SDC_DIR (one MODE.sdc a mode),
# OWN_MODES, OWN_SPEF_SS and OWN_SPEF_FF (empty before routing).
set -u
out="$1"
mkdir -p "$out"
fail() {
  echo "FAIL clock_slew: $*"
  exit 1
}
[ -n "${PNR_RUN:-}" ] || fail "PNR_RUN is not set"
sdc_files=$(for mode in $OWN_MODES; do echo "$OWN_SDC_DIR/$mode.sdc"; done)
for file in $sdc_files; do [ -s "$file" ] || fail "no constraints $file"; done

# The limit as the constraints state it, sourced files included
limits=$(cat $sdc_files $(sed -n 's/^ *source  *\(constraints\/[^ ]*\.sdc\).*/\1/p' $sdc_files | sort -u) \
  | grep -E '^ *set_max_transition' | grep -e '-clock_path')
if [ -z "$limits" ]; then
  echo "PASS clock_slew: no set_max_transition -clock_path in $(echo $sdc_files) or the files they source, so the clock-path slew is not limited"
  exit 0
fi
limit=$(echo "$limits" | sed -n 's/.*set_max_transition  *\([0-9.][0-9.]*\).*/\1/p' | sort -g | head -n 1)
[ -n "$limit" ] || fail "a clock-path limit that could not be read: $limits"
echo "clock-path slew limit $limit ps, from: $limits"

failed=0
for mode in $OWN_MODES; do
  for corner in SS FF; do
    spef_variable="OWN_SPEF_$corner"
    log="$out/$mode.$corner.log"
    OWN_CORNER=$corner OWN_MODE=$mode OWN_SLEW_LIMIT=$limit OWN_SDC="$OWN_SDC_DIR/$mode.sdc" \
      OWN_SPEF="${!spef_variable:-}" timeout 1200 $PNR_RUN scripts/signoff/clock_slew.tcl > "$log" 2>&1
    status=$?
    grep -E '^(over:|PASS|FAIL|[a-z]+ (SS|FF):)' "$log"
    if [ $status -ne 0 ] || ! grep -q '^PASS clock_slew' "$log"; then failed=$((failed + 1)); fi
  done
done
[ $failed -eq 0 ] || fail "$failed corner and mode runs over the limit or not run, see $out"
echo "PASS clock_slew: every clock-tree pin within $limit ps in $(echo $OWN_MODES) at SS and FF"
