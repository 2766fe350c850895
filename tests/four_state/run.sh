#!/usr/bin/env bash
# Four-state Icarus run of the top's RTL; a patch file as the first argument is applied to a copy
# of the RTL first. Run from the project's root.
set -uo pipefail
patch_file=${1:-}
work=${FOUR_STATE_WORK:-build/four_state}
timeout_seconds=${FOUR_STATE_TIMEOUT:-300}
log=$work/four_state.log

fail() {
  echo "FAIL four state could not run: $1"
  echo "four state: 0 passed, 1 failed, could not run"
  exit 1
}

for tool in iverilog vvp python3 patch; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# RTL COPY
rm -rf "$work/src"
mkdir -p "$work/src"
cp -r rtl "$work/src/rtl" || fail "cannot copy rtl/"
if [ -n "$patch_file" ]; then
  patch -s -p1 -d "$work/src" < "$patch_file" || fail "$patch_file does not apply"
  echo "four state: RTL patched with $patch_file"
fi

# BUILD AND RUN
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/mcr.json'))['files']))") \
  || fail "cannot read designs/mcr.json"
sources=""
for file in $files; do
  sources="$sources $work/src/$file"
done
iverilog -g2012 -o "$work/four_state.vvp" -s mcr_four_state_tb $sources sim/*.v \
  tests/four_state/clock_gate_cell.v tests/four_state/mcr_four_state_tb.sv > "$work/build.log" 2>&1 \
  || fail "iverilog failed, see $work/build.log"
timeout "$timeout_seconds" vvp -n "$work/four_state.vvp" > "$log" 2>&1
status=$?
grep -E '^(UNKNOWN|PASS|FAIL) ' "$log"
if [ $status -eq 124 ]; then
  fail "vvp timed out after $timeout_seconds s"
fi
summary=$(grep -E '^four state: [0-9]+ passed, [0-9]+ failed' "$log")
[ $status -eq 0 ] && [ -n "$summary" ] || fail "vvp ended without a summary (status $status), see $log"
echo "$summary"
if ! echo "$summary" | grep -qE '^four state: [1-9][0-9]* passed, 0 failed'; then
  exit 1
fi
