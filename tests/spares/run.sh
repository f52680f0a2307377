#!/bin/sh
# Spare rules on broken layouts

work=$1
shift
router="$*"
mkdir -p "$work"
failed=0

# Groups to break
# Removing group 24, at the core centre, leaves sites 31.5 um from the nearest
# complete group in the placement it was tried on, while each of the other
# three groups can go without a site leaving reach. Another placement may need
# other groups, given by these variables in two digits, as in the instance names.
missing_group=${SPARE_MISSING_GROUP:-08}
loaded_group=${SPARE_LOADED_GROUP:-16}
removed_group=${SPARE_REMOVED_GROUP:-31}
tied_group=${SPARE_TIED_GROUP:-12}
reach_groups=${SPARE_REACH_GROUPS:-24}

# Break one copy, check it and look for the expected FAIL line
# $1 case, $2 groups, $3 expected line, $4 line that must be absent (or empty)
run_case() {
  echo "spares-broken: $1, group $2"
  if ! BREAK_CASE=$1 BREAK_GROUPS=$2 BREAK_DIR=$work $router tests/spares/break.tcl > "$work/$1.break.log" 2>&1; then
    tail -5 "$work/$1.break.log"
    echo "spares-broken: FAIL, the $1 copy could not be written"
    failed=1
    return
  fi
  grep '^break:' "$work/$1.break.log"
  if CHECK_DB=$work/$1.odb CHECK_SPARES=$work/$1.spares.txt $router scripts/check_floorplan.tcl \
      > "$work/$1.check.log" 2>&1; then
    echo "spares-broken: FAIL, the check passed the $1 copy"
    failed=1
    return
  fi
  grep '^check: FAIL' "$work/$1.check.log"
  if ! grep -Eq "$3" "$work/$1.check.log"; then
    echo "spares-broken: FAIL, the $1 copy lacks /$3/"
    failed=1
  elif [ -n "$4" ] && grep -Eq "$4" "$work/$1.check.log"; then
    echo "spares-broken: FAIL, the $1 copy also gives /$4/"
    failed=1
  else
    echo "spares-broken: $1 caught"
  fi
}

run_case missing-cell "$missing_group" "^check: FAIL spare group $missing_group: spare_g${missing_group}_nand_1 is missing\$" ""
run_case loaded-output "$loaded_group" "^check: FAIL spare output spare_g${loaded_group}_nand_0/Y has 1 load on" ""
run_case tied-function "$tied_group" "^check: FAIL .* is on the spare tie net spare_g${tied_group}_lo\$" ""
run_case removed-group "$removed_group" "^check: FAIL spare group $removed_group is missing" ""
run_case reach "$reach_groups" "^check: FAIL spare reach: " "^check: FAIL (spare group|spare input|spare output)"

if [ $failed -ne 0 ]; then
  echo "spares-broken: FAIL"
  exit 1
fi
echo "spares-broken: every broken copy failed its own rule"
