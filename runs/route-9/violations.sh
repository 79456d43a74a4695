#!/bin/bash
# Summary of one detailed-route violation report (flow/scripts/drt.tcl and route_cleanup.tcl write
# them): count by type and by layer, how many name a clock net (clknet*), and how many lie in
# the north port row (x 170 to 262 um, y at least 78 um).
# Run: runs/route-9/violations.sh build/<run>/reports/drt_violations.rpt
set -euo pipefail
report=$1
test -s "$report"
echo "== $report"
grep "violation type" "$report" | sort | uniq -c | sort -rn
grep -o "on Layer [MV][0-9]*" "$report" | sort | uniq -c | sort -rn
awk '/srcs:/ {clock = ($0 ~ /net:clk/); total++; clocks += clock}
     /bbox/ {gsub(/[(),]/, " "); x = $3; y = $4; if (x >= 170 && x <= 262 && y >= 78) north++}
     END {printf "with a clock net: %d of %d\nin the north port row: %d\n", clocks, total, north}' "$report"
