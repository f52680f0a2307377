#!/bin/sh
# Spare rules of a metal fix on broken copies

work=$1
shift
router="$*"
mkdir -p "$work"
failed=0

# Fix to break
fix_db=${ECO_DB:-build/aln_eco/8_eco.odb}
used_list=${ECO_USED:-build/aln_eco/spares_used.txt}
export CHECK_CHAINS=${ECO_CHAINS:-build/aln_eco/scan_chains.txt}
export CHECK_SPARES=${ECO_SPARES:-build/aln/spares.txt}
export CHECK_SLICES=${ECO_SLICES:-build/aln/slices.txt}

# Cells to break
# Each lies in a group that the fix already uses, so no case changes the
# set of wholly unused groups or the reach to them.
unlisted_cell=${SPARE_UNLISTED_CELL:-spare_g02_inv_0}
listed_cell=${SPARE_LISTED_CELL:-spare_g02_xor_0}
loaded_cell=${SPARE_LOADED_CELL:-spare_g46_nand_1}
gated_flop=${SPARE_GATED_FLOP:-spare_g54_flop_0}

# Run the check and keep its FAIL lines
# $1 name, $2 layout, $3 used list, $4 check script; sets status and finished
run_check() {
  CHECK_DB=$2 CHECK_SPARES_USED=$3 $router "$4" > "$work/$1.check.log" 2>&1
  status=$?
  grep '^check: FAIL' "$work/$1.check.log" | sort > "$work/$1.fail"
  finished=1
  if ! grep -Eq '^check: ([0-9]+ failures|all passed)$' "$work/$1.check.log"; then
    tail -5 "$work/$1.check.log"
    echo "used-spares-broken: FAIL, the check did not run to its end on $1"
    failed=1
    finished=0
  fi
}

# Judge a broken copy's check
# $1 case, $2 expected line, $3 pattern of its own rule
verdict() {
  if [ $finished -eq 0 ]; then
    return
  elif [ $status -eq 0 ]; then
    echo "used-spares-broken: FAIL, the check passed the $1 copy"
    failed=1
  else
    judge "$1" "$2" "$3"
  fi
}

# Look for the expected FAIL line among those that the clean fix lacks
# $1 case, $2 expected line, $3 pattern that every new FAIL line must match
judge() {
  grep -vxF -f "$work/clean.fail" "$work/$1.fail" > "$work/$1.new"
  sed 's/^/  /' "$work/$1.new"
  if ! grep -Eq "$2" "$work/$1.new"; then
    echo "used-spares-broken: FAIL, the $1 copy lacks /$2/"
    failed=1
  elif grep -Evq "$3" "$work/$1.new"; then
    echo "used-spares-broken: FAIL, the $1 copy also fails another rule:"
    grep -Ev "$3" "$work/$1.new"
    failed=1
  else
    echo "used-spares-broken: $1 caught"
  fi
}

# Break one copy, check it and judge its new FAIL lines
# $1 case, $2 cell, $3 expected line, $4 pattern of its own rule
run_case() {
  echo "used-spares-broken: $1, $2"
  rm -f "$work/$1.odb"
  if ! BREAK_CASE=$1 BREAK_CELL=$2 BREAK_DIR=$work BREAK_DB=$fix_db BREAK_USED=$used_list \
      $router tests/spares/used_break.tcl > "$work/$1.break.log" 2>&1; then
    tail -5 "$work/$1.break.log"
    echo "used-spares-broken: FAIL, the $1 copy could not be written"
    failed=1
    return
  fi
  grep '^break:' "$work/$1.break.log"
  layout=$work/$1.odb
  [ -f "$layout" ] || layout=$fix_db
  run_check "$1" "$layout" "$work/$1.used.txt" scripts/check_floorplan.tcl
  verdict "$1" "$3" "$4"
}

# Check the fix as it is
# Its own failures are the baseline, and a copy must add lines of its own rule.
echo "used-spares-broken: the fix as it is"
run_check clean "$fix_db" "$used_list" scripts/check_floorplan.tcl
if [ $finished -eq 0 ] || ! grep -q '^check: ok   spares left: ' "$work/clean.check.log"; then
  echo "used-spares-broken: FAIL, the check did not take the used list $used_list"
  exit 1
fi
echo "used-spares-broken: the fix gives $(wc -l < "$work/clean.fail") FAIL lines, which no copy counts against it"
sed 's/^/  /' "$work/clean.fail"

# An unlisted cell is held to the tie, and the pins on its input nets then
# count as pins on a tie net, in the same rule
run_case unlisted-cell "$unlisted_cell" \
  "^check: FAIL spare output $unlisted_cell/Y has [0-9]+ loads? on " \
  "^check: FAIL (spare (input|output) $unlisted_cell/|.* is on the spare tie net )"
run_case listed-unused "$listed_cell" \
  "^check: FAIL used spare input $listed_cell/A is still on its group's tie net " \
  "^check: FAIL used spare (input|output) $listed_cell/"
run_case loaded-unused "$loaded_cell" \
  "^check: FAIL spare output $loaded_cell/Y has 1 load on ${loaded_cell}_load\$" \
  "^check: FAIL spare output $loaded_cell/"
run_case gated-leaf "$gated_flop" \
  "^check: FAIL used spare flop $gated_flop: CLK is on .*, behind the clock gate " \
  "^check: FAIL used spare flop $gated_flop: "

# Check the fix against a share range that excludes its share
echo "used-spares-broken: share, a range of 2% to 3%"
mkdir -p "$work/share/flow" "$work/share/scripts"
cp flow/spares_common.tcl "$work/share/flow/"
cp scripts/check_floorplan.tcl "$work/share/scripts/"
sed 's/^set spare_share_range .*/set spare_share_range {0.02 0.03}/' flow/settings.tcl > "$work/share/flow/settings.tcl"
grep '^set spare_share_range' "$work/share/flow/settings.tcl"
run_check share "$fix_db" "$used_list" "$work/share/scripts/check_floorplan.tcl"
verdict share "^check: FAIL spare share: .*\\(range 2\\.0% to 3\\.0%\\)" "^check: FAIL spare share: "

if [ $failed -ne 0 ]; then
  echo "used-spares-broken: FAIL"
  exit 1
fi
echo "used-spares-broken: every broken copy failed its own rule"
