#!/bin/bash
# Counts the router's violations in one report by type and layer (runs/clock-4.rst). A missing
# report fails; an empty one is zero violations.
# Run: runs/clock-4/violations.sh <folder>/drt_violations.rpt
set -uo pipefail
report=$1
test -f "$report" || { echo "no report: $report"; exit 1; }
echo "== $report: $(grep -c 'violation type' "$report") violations"
grep "violation type" "$report" | sort | uniq -c | sort -rn
grep -o "on Layer [MV][0-9]*" "$report" | sort | uniq -c | sort -rn
exit 0
