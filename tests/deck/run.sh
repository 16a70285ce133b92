#!/bin/bash
# Runs the own DRC deck signoff/rules/tm2_wide_space.drc on the layouts of
# layouts.rb: every bad_ case must give markers of rule TM2.bR and every
# ok_ case none. A case whose report is missing or lacks the rule fails.
# Usage: run.sh OUT_DIR (DECK=FILE runs another deck)
set -u
here=$(cd "$(dirname "$0")" && pwd)
deck=${DECK:-$here/../../signoff/rules/tm2_wide_space.drc}
out=${1:?give an output folder}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.gds "$out"/*.lyrdb

timeout 120 klayout -b -r "$here/layouts.rb" -rd out="$out" > "$out/layouts.log" 2>&1 \
  || { echo "FAIL layouts.rb (log $out/layouts.log)"; exit 1; }

failed=0
count=0
for gds in "$out"/*.gds; do
  name=$(basename "$gds" .gds)
  report=$out/$name.lyrdb
  timeout 120 klayout -b -r "$deck" -rd input="$gds" -rd top_cell="$name" -rd report="$report" \
    > "$out/$name.log" 2>&1
  status=$?
  if [[ $status -ne 0 || ! -s $report ]] || ! grep -q '<name>TM2.bR</name>' "$report"; then
    echo "FAIL $name: no report with rule TM2.bR (exit $status, log $out/$name.log)"
    failed=1
    continue
  fi
  markers=$(grep -c '<item>' "$report")
  case $name in
    bad_*) want="markers" ; [[ $markers -gt 0 ]] ;;
    ok_*)  want="none" ; [[ $markers -eq 0 ]] ;;
    *)     echo "FAIL $name: case name has no bad_ or ok_ prefix"; failed=1; continue ;;
  esac
  if [[ $? -eq 0 ]]; then
    echo "pass $name: $markers markers"
  else
    echo "FAIL $name: $markers markers, expected $want"
    failed=1
  fi
  count=$((count + 1))
done
[[ $count -eq 8 ]] || { echo "FAIL ran $count cases, expected 8"; failed=1; }
exit $failed
