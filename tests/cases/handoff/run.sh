#!/usr/bin/env bash
set -euo pipefail
case_dir=tests/cases/handoff
good=${HANDOFF_DIR:-build/handoff}
work_home=${HANDOFF_WORK:-build/handoff_work}
passed=0
failed=0

need() {
  for name in "$@"; do
    test -f "$good/$name" || { echo "handoff: $good/$name is missing, run make handoff first"; exit 1; }
  done
}

for case_name in ${HANDOFF_BAD_CASES:-pin keepout}; do
  work=$work_home/damaged_$case_name
  bad=$work/views
  log=$work/check.log
  rm -rf "$work"
  mkdir -p "$bad"

  # DAMAGED COPY
  # The damaged views are copies, and the other views are links to the good ones.
  case $case_name in
    pin)
      # The slice's hand-off with pin out_valid taken out of the LEF and the slow Liberty
      need manifest.txt mcr_slice.lef mcr_slice_slow.lib
      for path in "$good"/mcr_slice* ; do
        ln -s "$(realpath "$path")" "$bad/$(basename "$path")"
      done
      for name in manifest.txt mcr_slice.lef mcr_slice_slow.lib; do
        rm -f "$bad/$name"
        cp "$good/$name" "$bad/$name"
      done
      tclsh $case_dir/drop_pin.tcl "$bad/mcr_slice.lef" "$bad/mcr_slice_slow.lib" out_valid
      level=mcr_slice
      expected=$case_dir/expected.txt
      ;;
    keepout)
      # The top's hand-off with the M4 obstruction over the sensor keep-out again and a shape of
      # pin ack_credit inside it
      need mcr.lef
      for path in "$good"/* ; do
        ln -s "$(realpath "$path")" "$bad/$(basename "$path")"
      done
      rm -f "$bad/mcr.lef"
      cp "$good/mcr.lef" "$bad/mcr.lef"
      tclsh $case_dir/cover_keepout.tcl "$bad/mcr.lef" M4 ack_credit
      level=mcr
      expected=$case_dir/keepout_expected.txt
      ;;
    *)
      echo "handoff: no damaged case $case_name"
      exit 1
      ;;
  esac

  # CHECK
  # One mode and corner is enough for the timing part, which the damage does not reach.
  if make --no-print-directory handoff-check HANDOFF_DIR="$bad" HANDOFF_WORK="$work" HANDOFF_LEVELS=$level \
    HANDOFF_MODES=func HANDOFF_CORNERS=slow > "$log" 2>&1; then
    echo "handoff: $case_name: the check passed a damaged hand-off"
    failed=$((failed + 1))
    continue
  fi
  missing=0
  while IFS= read -r line; do
    if ! grep -qF -- "$line" "$log"; then
      echo "handoff: $case_name: missing '$line'"
      missing=1
    fi
  done < "$expected"
  if [ $missing -ne 0 ]; then
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done
echo "$passed passed, $failed failed"
test $failed -eq 0
