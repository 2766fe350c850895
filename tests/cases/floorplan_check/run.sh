#!/usr/bin/env bash
# The floorplan check and the keep-out settings check must give the expected messages on each
# input: the good stand-in top passes the items that the broken inputs fail.
# Run from the project's root. Case placed breaks a copy of the placed top (after 'make top-place';
# TOP_WORK may name another work folder).
set -uo pipefail
case_dir=tests/cases/floorplan_check
work_home=${FLOORPLAN_CASE_WORK:-build/floorplan_cases}
top_work=${TOP_WORK:-build/mcr}
base=$work_home/base/keepout.odb
passed=0
failed=0

judge() {
  local name=$1 log=$2
  local missing=0
  while IFS= read -r line; do
    if ! grep -qF -- "$line" "$log"; then
      echo "floorplan_check $name: missing '$line'"
      missing=1
    fi
  done < $case_dir/$name.txt
  if grep -q '^FAIL check:' "$log"; then
    echo "floorplan_check $name: the check did not finish"
    missing=1
  fi
  if [ $missing -ne 0 ]; then
    failed=$((failed + 1))
  else
    echo "floorplan_check $name: as expected"
    passed=$((passed + 1))
  fi
}

mkdir -p $work_home

cases=${FLOORPLAN_CASES:-good channel keepout settings placed lockup lockup_shared lockup_functional lockup_polarity lockup_chain}

# STAND-IN BASE
# The keep-out settings database, on which the floorplan stand-in tops are built
case " $cases " in
  *" good "*|*" channel "*|*" keepout "*)
    rm -rf $work_home/base
    make --no-print-directory keepout-settings KEEPOUT_WORK=$work_home/base > $work_home/base.log 2>&1
    ;;
esac

for case_name in $cases; do
  work=$work_home/$case_name
  log=$work/check.log
  rm -rf "$work"
  mkdir -p "$work"
  case $case_name in
    good|channel|keepout)
      # Case channel widens one channel to 12.05 um. Case keepout puts a VDD strap, a VSS via, a
      # decap cell and a routed VSS wire in the keep-out.
      if [ ! -f $base ]; then
        echo "floorplan_check $case_name: $base is missing, see $work_home/base.log"
        failed=$((failed + 1))
        continue
      fi
      case $case_name in
        good) faults= ;;
        channel) faults=channel ;;
        keepout) faults="strap via cell wire" ;;
      esac
      if ! STAND_IN_BASE=$base STAND_IN_FAULTS="$faults" STAND_IN_DB=$work/stand_in.odb \
          openroad -no_init -no_splash -exit $case_dir/stand_in.tcl > $work/stand_in.log 2>&1; then
        echo "floorplan_check $case_name: the stand-in was not built, see $work/stand_in.log"
        failed=$((failed + 1))
        continue
      fi
      # A stand-in has no scan chains, so the check fails as a whole and its items are judged.
      make --no-print-directory top-check TOP_WORK="$work" TOP_CHECK_DB=$work/stand_in.odb > "$log" 2>&1
      ;;
    lockup|lockup_shared|lockup_functional|lockup_polarity|lockup_chain)
      # Scan stand-ins from the kit's cells. Case lockup_shared feeds a lock-up latch's Q into
      # functional logic as well, case lockup_functional puts a latch on a functional path, case
      # lockup_polarity has a latch open while its clock is high and a flop without scan, and case
      # lockup_chain breaks a chain after its latch and mixes the two clocks across latches.
      case $case_name in
        lockup) faults= ;;
        lockup_shared) faults=shared ;;
        lockup_functional) faults=functional ;;
        lockup_polarity) faults=polarity ;;
        lockup_chain) faults="broken clocks" ;;
      esac
      if ! SCAN_STAND_IN_FAULTS="$faults" SCAN_STAND_IN_DB=$work/scan_stand_in.odb \
          openroad -no_init -no_splash -exit $case_dir/scan_stand_in.tcl > $work/stand_in.log 2>&1; then
        echo "floorplan_check $case_name: the stand-in was not built, see $work/stand_in.log"
        failed=$((failed + 1))
        continue
      fi
      # The stand-in has no pins, grid or keep-out, so the check fails as a whole and its scan
      # items are judged.
      make --no-print-directory top-check TOP_WORK="$work" TOP_CHECK_DB=$work/scan_stand_in.odb > "$log" 2>&1
      ;;
    settings)
      # The keep-out settings check on a copy of the top's hooks with a 20 um keep-out
      cp -r flow/mcr $work/mcr
      if ! patch -s -p1 -d $work/mcr < $case_dir/small_keepout.patch; then
        echo "floorplan_check settings: small_keepout.patch does not apply"
        failed=$((failed + 1))
        continue
      fi
      if make --no-print-directory keepout-settings KEEPOUT_WORK=$work KEEPOUT_FLOW_ARGS="MCR_DIR=$work/mcr \
          PRE_FLOORPLAN_TCL=$work/mcr/die.tcl FOOTPRINT_TCL=$work/mcr/footprint.tcl PDN_TCL=$work/mcr/pdn.tcl" \
          > "$log" 2>&1; then
        echo "floorplan_check settings: the check passed a 20 um keep-out"
        failed=$((failed + 1))
        continue
      fi
      ;;
    placed)
      # A copy of the placed top with a north-edge port moved to the south edge and one cell moved
      # into the keep-out
      good=$top_work/results/asap7/mcr/base/3_place.odb
      if [ ! -f "$good" ]; then
        echo "floorplan_check placed: $good is missing"
        failed=$((failed + 1))
        continue
      fi
      GOOD_DB=$good BAD_DB=$work/placed_bad.odb openroad -no_init -no_splash -exit $case_dir/break.tcl
      if make --no-print-directory top-check TOP_WORK="$top_work" TOP_CHECK_DB=$work/placed_bad.odb > "$log" 2>&1; then
        echo "floorplan_check placed: the check passed a broken database"
        failed=$((failed + 1))
        continue
      fi
      ;;
    *)
      echo "floorplan_check: no case $case_name"
      failed=$((failed + 1))
      continue
      ;;
  esac
  judge $case_name "$log"
done
echo "$passed passed, $failed failed"
test $failed -eq 0
