#!/usr/bin/env bash
# The port clock check must fail on a tree file of the wrong corner and on a slice tree that is
# 100 ps too long, with the expected messages. Run from the project's root after 'make top-cts';
# TOP_WORK may name another work folder.
set -uo pipefail
case_dir=tests/cases/port_clocks
work=${TOP_WORK:-build/mcr}
test -f "$work/results/asap7/mcr/base/4_cts.odb" || { echo "port_clocks: $work has no 4_cts.odb"; exit 1; }
failed=0
for case in wrong_corner late_slice; do
  log=$work/port_clocks_$case.log
  if make --no-print-directory top-port-clocks TOP_WORK="$work" TOP_PORT_CLOCKS_CORNER=slow \
      TOP_PORT_CLOCKS_TREE=$case_dir/$case.tree > "$log" 2>&1; then
    echo "port_clocks: the check passed $case"
    failed=1
    continue
  fi
  expected=$(sed -n "s/^$case: //p" $case_dir/expected.txt)
  if ! grep -qF -- "$expected" "$log"; then
    echo "port_clocks: $case failed without '$expected'"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
