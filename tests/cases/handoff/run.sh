#!/usr/bin/env bash
set -euo pipefail
case_dir=tests/cases/handoff
good=${HANDOFF_DIR:-build/handoff}
work=build/handoff_work/damaged
bad=$work/views
log=$work/check.log

# DAMAGED COPY
# The slice's hand-off with pin out_valid taken out of the LEF and the slow Liberty. The other
# views are links to the good ones.
for name in manifest.txt mcr_slice.lef mcr_slice_slow.lib; do
  test -f "$good/$name" || { echo "handoff: $good/$name is missing, run make handoff first"; exit 1; }
done
rm -rf "$work"
mkdir -p "$bad"
for path in "$good"/mcr_slice* ; do
  ln -s "$(realpath "$path")" "$bad/$(basename "$path")"
done
for name in manifest.txt mcr_slice.lef mcr_slice_slow.lib; do
  rm -f "$bad/$name"
  cp "$good/$name" "$bad/$name"
done
tclsh $case_dir/drop_pin.tcl "$bad/mcr_slice.lef" "$bad/mcr_slice_slow.lib" out_valid

# CHECK
# One mode and corner is enough for the timing part, which the damage does not reach.
if make --no-print-directory handoff-check HANDOFF_DIR="$bad" HANDOFF_WORK="$work" HANDOFF_LEVELS=mcr_slice \
  HANDOFF_MODES=func HANDOFF_CORNERS=slow > "$log" 2>&1; then
  echo "handoff: the check passed a damaged hand-off"
  exit 1
fi
missing=0
while IFS= read -r line; do
  if ! grep -qF -- "$line" "$log"; then
    echo "handoff: missing '$line'"
    missing=1
  fi
done < $case_dir/expected.txt
if [ $missing -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
