#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

levels=(btb btb_eco1 btb_1ghz btb_eco2 btb_spares btb_eco3)
jobs=${SIGNOFF_JOBS:-7}

# A whole sign-off run of this block holds up to 9 GB in its own process, and
# more in the tools it starts, so two run at a time. Three side by side ran the
# 47 GB machine out of memory, and the kernel stopped four of the five runs.
parallel=${SIGNOFF_PARALLEL:-2}
mkdir -p build/signoff

# Release 1.2 stays open on its listed erratum, so its run is expected to end
# SIGNOFF OPEN on exactly these checks, each with its rows in signoff/pending.
declare -A expected_open=([btb_1ghz]="bench coverage gatesim mutants")
declare -A expected_rows=([btb_1ghz]=4)

# sign-off runs side by side; SIGNOFF_RUNS=0 judges the logs of the last runs again
for level in "${levels[@]}"; do
    [ "${SIGNOFF_RUNS:-1}" = 0 ] && break
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    (
        start=$SECONDS
        signoff run "signoff/$level.toml" --out "build/signoff/$level" -j "$jobs" > "build/signoff/$level.log" 2>&1
        echo $((SECONDS - start)) > "build/signoff/$level.seconds"
    ) &
done
wait

results=()
failed=0
for level in "${levels[@]}"; do
    verdict=$(tail -1 "build/signoff/$level.log")
    seconds=$(cat "build/signoff/$level.seconds" 2>/dev/null || echo "?")
    if [[ $verdict =~ ^SIGNOFF\ PASS ]]; then
        results+=("pass  sign-off $level: $verdict ($seconds s)")
        continue
    fi
    if [[ -n ${expected_open[$level]:-} && $verdict =~ ^SIGNOFF\ OPEN && $verdict =~ open:\ ([a-z_, ]+)\; ]]; then
        open=$(tr ', ' '\n\n' <<< "${BASH_REMATCH[1]}" | grep -v '^$' | sort | xargs)
        rows=$(grep -c "^$level:" signoff/pending)
        if [ "$open" = "${expected_open[$level]}" ] && [ "$rows" -eq "${expected_rows[$level]}" ]; then
            results+=("open  sign-off $level: not signed off, open on exactly its $rows rows of signoff/pending, as expected: $verdict ($seconds s)")
            continue
        fi
    fi
    results+=("FAIL  sign-off $level: ${verdict:-no verdict} ($seconds s)")
    failed=$((failed + 1))
done

# own checks, two at a time, each with its own log; each runs even after a failure
check_parallel=${CHECK_PARALLEL:-2}
mkdir -p build/signoff/checks
for check in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$check_parallel" ]; do
        wait -n
    done
    (
        start=$SECONDS
        if make --no-print-directory "$check" > "build/signoff/checks/$check.log" 2>&1; then
            echo "pass  $check ($((SECONDS - start)) s)" > "build/signoff/checks/$check.result"
        else
            echo "FAIL  $check ($((SECONDS - start)) s)" > "build/signoff/checks/$check.result"
        fi
    ) &
done
wait
for check in "$@"; do
    echo "=== $check"
    cat "build/signoff/checks/$check.log"
    result=$(cat "build/signoff/checks/$check.result" 2>/dev/null || echo "FAIL  $check (no result)")
    # a check that passes only on its row of signoff/pending is a listed miss
    if [[ $result == pass* ]] && grep -q 'listed in signoff/pending' "build/signoff/checks/$check.log"; then
        result="open  ${result#pass  }: passes only on its row of signoff/pending, a listed miss"
    fi
    results+=("$result")
    [[ $result == pass* || $result == open* ]] || failed=$((failed + 1))
done

echo "=== summary"
for level in "${levels[@]}"; do
    echo "--- sign-off $level (build/signoff/$level.log)"
    tail -3 "build/signoff/$level.log"
done
printf '%s\n' "${results[@]}"
open=$(printf '%s\n' "${results[@]}" | grep -c '^open')
if [ "$failed" -eq 0 ] && [ "$open" -eq 0 ]; then
    echo "0 of $(( ${#levels[@]} + $# )) failed, none open: signed off"
else
    echo "$failed of $(( ${#levels[@]} + $# )) failed, $open open on rows of signoff/pending: not signed off"
fi
[ "$failed" -eq 0 ]
