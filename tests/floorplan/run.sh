#!/bin/sh
# Floorplan check on broken layouts

work=$1
shift
router="$*"
mkdir -p "$work"
failed=0

case "$LEVEL" in
  aln|aln_1g2) arrangement=column ;;
  aln_wide) arrangement=ring ;;
  *)
    echo "floorplan-broken: FAIL, no macro arrangement known for level '$LEVEL'"
    exit 1
    ;;
esac
echo "floorplan-broken: level $LEVEL, $arrangement arrangement"

# Break one copy, check it and look for the expected FAIL lines
# $1 case, $2 line that must be absent (or empty), then each expected line
run_case() {
  name=$1
  absent=$2
  shift 2
  echo "floorplan-broken: $name"

  # Place the slices of the turned column on a turned copy of the floorplan
  if [ "$name" = second-column-r0 ] &&
      ! BREAK_CASE=$name BREAK_STEP=sites BREAK_DIR=$work $router tests/floorplan/break.tcl > "$work/$name.sites.log" 2>&1; then
    tail -5 "$work/$name.sites.log"
    echo "floorplan-broken: FAIL, the slice sites of the $name copy could not be written"
    failed=1
    return
  fi
  [ "$name" = second-column-r0 ] && grep '^break: slice sites' "$work/$name.sites.log"
  if ! BREAK_CASE=$name BREAK_DIR=$work $router tests/floorplan/break.tcl > "$work/$name.break.log" 2>&1; then
    tail -5 "$work/$name.break.log"
    echo "floorplan-broken: FAIL, the $name copy could not be written"
    failed=1
    return
  fi
  grep '^break:' "$work/$name.break.log"
  if CHECK_DB=$work/$name.odb CHECK_SLICES=$work/$name.slices.txt $router scripts/check_floorplan.tcl \
      > "$work/$name.check.log" 2>&1; then
    echo "floorplan-broken: FAIL, the check passed the $name copy"
    failed=1
    return
  fi
  grep '^check: FAIL' "$work/$name.check.log"
  caught=1
  for expected in "$@"; do
    if ! grep -Eq "$expected" "$work/$name.check.log"; then
      echo "floorplan-broken: FAIL, the $name copy lacks /$expected/"
      caught=0
    fi
  done
  if [ -n "$absent" ] && grep -Eq "$absent" "$work/$name.check.log"; then
    echo "floorplan-broken: FAIL, the $name copy also gives /$absent/"
    caught=0
  fi
  if [ $caught -eq 1 ]; then
    echo "floorplan-broken: $name caught"
  else
    failed=1
  fi
}

lane5='u_extractor\.g_lane\[5\]\.u_lane\.lb_rdata_q'
site_line='^check: FAIL .* bit [0-9]+ at \('
order_line=' out of order after bit '
lane_line='^check: FAIL lb_[rw]data_q lane '

# Turned in place, the second column keeps its pins west and its bits rise
# northward. Lanes 5 and 6 then run south from one bank to the next, which
# the bit order sees, and lanes 4 and 7 only the lane order.
if [ $arrangement = ring ]; then
  run_case second-column-r0 \
    "$site_line|is split by|g_lane\[[012347]\]\..*$order_line|listed with bit direction" \
    '^check: FAIL u_lb_ram3\.u_macro orientation R0, not MX$' \
    '^check: FAIL lb_rdata_q lane 4 follows lane 6 northward along the line-buffer column' \
    '^check: FAIL lb_wdata_q lane 4 follows lane 6 northward along the line-buffer column' \
    '^check: FAIL lb_rdata_q lane 5 follows lane 7 northward along the line-buffer column' \
    "^check: FAIL $lane5 bit 16 out of order after bit 15, bits running northward\$"
fi
run_case slice-moved "" \
  '^check: FAIL u_match_refit\.u_pair_unit\.cand_rdata_q bit 17 at \(.*\), site \('
run_case bits-swapped "$site_line|$lane_line" \
  "^check: FAIL $lane5 bit 21 out of order after bit 20, bits running (northward|southward)\$"
run_case lane-split "$site_line|$order_line" \
  '^check: FAIL lb_rdata_q lane 5 follows lane 6 (northward|southward) along the line-buffer column' \
  '^check: FAIL lb_rdata_q lane 6 at u_lb_ram4\.u_macro is split by lane 5 at '

if [ $failed -ne 0 ]; then
  echo "floorplan-broken: FAIL"
  exit 1
fi
echo "floorplan-broken: every broken copy failed its own rule"
