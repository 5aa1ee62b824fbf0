#!/bin/bash
# The own clock report of a level whose skew over all sinks of clk is over the
# limit: it passes with the level's row in signoff/pending, and fails when the
# row is missing or gives another figure, each judged again on the same logs.
# Usage: tests/clock_report_pending.sh [--judge] LEVEL, where LEVEL is btb for
# release 1.0 (key clock-report) or the prefix of a later level, for example
# eco3 (key eco3-clock-report). --judge runs no new report and judges the
# last run's logs with signoff/pending as well.
set -uo pipefail
cd "$(dirname "$0")/.."
judge_only=0
if [ "${1:-}" = --judge ]; then
    judge_only=1
    shift
fi
[ $# -eq 1 ] || { echo "usage: $0 [--judge] LEVEL" >&2; exit 1; }
level=$1
if [ "$level" = btb ]; then
    key=clock-report
else
    key=$level-clock-report
fi
work=build/clock-report-pending/$level
rm -rf "$work"
mkdir -p "$work"
failed=0

if [ $judge_only = 1 ]; then
    target=$key-judge
    what="$key judged again on its last logs"
else
    target=$key
    what=$key
fi
if make --no-print-directory "$target" > "$work/report.log" 2>&1; then
    echo "pass  $what with signoff/pending"
else
    echo "FAIL  $what with signoff/pending (see $work/report.log)"
    tail -20 "$work/report.log"
    exit 1
fi
grep -E '^(func|shift) ' "$work/report.log" | head -12
if ! grep -q "^pending $key " "$work/report.log"; then
    echo "FAIL  the report did not read the row $key"
    failed=1
fi

for fault in unlisted stale; do
    if ! python3 tests/cases/clock_skew_pending.py "$fault" "$key" signoff/pending "$work/pending.$fault"; then
        echo "FAIL  $fault: the fault could not be planted"
        failed=1
        continue
    fi
    if make --no-print-directory "$key-judge" CLOCK_REPORT_PENDING="$work/pending.$fault" \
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
