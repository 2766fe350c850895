#!/usr/bin/env bash
# The RC correlation check must fail on a layer RC file with every wire capacitance halved, with
# the expected messages. Run from the project's root on a routed run: RC_DESIGN and RC_DB_DIR
# name it as for 'make rc-correlation'.
set -euo pipefail
case_dir=tests/cases/rc_correlation
design=${RC_DESIGN:-mcr_slice}
out=${RC_CASE_OUT:-build/rc/${design}_halved}
log=$out.log
mkdir -p "$(dirname "$log")"

if make --no-print-directory rc-correlation RC_DESIGN="$design" ${RC_DB_DIR:+RC_DB_DIR="$RC_DB_DIR"} \
    RC_LAYER_FILE=$case_dir/halved_rc.tcl RC_OUT="$out" > "$log" 2>&1; then
  echo "rc_correlation: the check passed halved capacitances"
  exit 1
fi
missing=0
while IFS= read -r line; do
  if ! grep -qF -- "$line" "$log"; then
    echo "rc_correlation: missing '$line'"
    missing=1
  fi
done < $case_dir/expected.txt
if [ $missing -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
