#!/bin/bash
# The own clock report of a level whose skew over all sinks of clk is over the
# limit: it passes with the level's row in signoff/pending, and fails when the
# row is missing or gives another figure, each judged again on the same logs.
# Usage: tests/clock_report_pending.sh PREFIX, for example eco3, whose row has
# the key eco3-clock-report:skew.
set -uo pipefail
cd "$(dirname "$0")/.."
[ $# -eq 1 ] || { echo "usage: $0 PREFIX" >&2; exit 1; }
prefix=$1
key=$prefix-clock-report:skew
work=build/clock-report-pending/$prefix
rm -rf "$work"
mkdir -p "$work"
failed=0

if make --no-print-directory "$prefix-clock-report" > "$work/report.log" 2>&1; then
    echo "pass  $prefix-clock-report with signoff/pending"
else
    echo "FAIL  $prefix-clock-report with signoff/pending (see $work/report.log)"
    tail -20 "$work/report.log"
    exit 1
fi
grep -E '^(func|shift) ' "$work/report.log" | head -12

for fault in unlisted stale; do
    if ! python3 tests/cases/clock_skew_pending.py "$fault" "$key" signoff/pending "$work/pending.$fault"; then
        echo "FAIL  $fault: the fault could not be planted"
        failed=1
        continue
    fi
    if make --no-print-directory "$prefix-clock-report-judge" CLOCK_REPORT_PENDING="$work/pending.$fault" \
            > "$work/judge.$fault.log" 2>&1; then
        echo "FAIL  $fault: the clock report passed (see $work/judge.$fault.log)"
        failed=1
    elif grep -q 'over: skew' "$work/judge.$fault.log"; then
        echo "pass  $fault: the clock report failed with 'over: skew'"
    else
        echo "FAIL  $fault: the clock report failed without 'over: skew' (see $work/judge.$fault.log)"
        failed=1
    fi
done
[ $failed -eq 0 ] && echo "clock-report-pending $key: passed" || echo "clock-report-pending $key: FAILED"
exit $failed
