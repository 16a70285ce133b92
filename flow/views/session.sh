#!/bin/bash
# One tool session of make views, logged. A read-back session also fails on
# any warning or error line in its log.
log=$1
kind=$2
shift 2
mkdir -p "$(dirname "$log")"
if ! "$@" > "$log" 2>&1; then
  tail -n 15 "$log"
  echo "views: $(basename "$log" .log) failed, see $log"
  exit 1
fi
if [ "$kind" = read ] && grep -n -i -E '^(\[?warning|\[?error)' "$log"; then
  echo "views: $(basename "$log" .log) has warnings or errors, see $log"
  exit 1
fi
grep -E '^(lef|liberty|annotation|constraints|layout|netlist|slews) ' "$log" || true
