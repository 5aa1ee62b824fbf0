#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
if [ $# -lt 4 ]; then
    echo "usage: $0 OUT DESIGN_JSON \"PERIODS\" JOBS [-- \"+extra run\" ...]" >&2
    echo "       BENCH_TOP and BENCH_FILES name another bench than the design description's" >&2
    exit 1
fi
out=$1
design=$2
read -r -a periods <<< "$3"
jobs=$4
shift 4
[ "${1:-}" = "--" ] && shift
extra=("$@")

read -r -a rtl <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")"
top=${BENCH_TOP:-$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")}
read -r -a bench <<< "${BENCH_FILES:-$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")}"
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
runs+=("${extra[@]}")
macros=(tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_L.v)
for file in "${rtl[@]}" "${bench[@]}" "${macros[@]}"; do
    [ -f "$file" ] || { echo "bench-sim: missing source $file"; exit 1; }
done
[ ${#runs[@]} -gt 0 ] && [ ${#periods[@]} -gt 0 ] || { echo "bench-sim: no runs given"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# One run: the simulator compiles and runs at once. A run passes, as in
# sign-off, when it exits 0, prints no BENCH FAIL, ERROR or %Error, and its
# last line is BENCH PASS; the simulator's own warnings go to the .err file.
one_run() {
    local build=$1 period=$2 args=$3 name log defines=() rc start
    name="$build,$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9.,=+-]/_/g'),period_ns=$period"
    log="$out/run.$name.log"
    [ "$build" = whitebox ] && defines=(-DBTB_WHITEBOX)
    start=$EPOCHREALTIME
    exec > "$out/result.$name.txt"
    # shellcheck disable=SC2086
    poppy sim --top "$top" --seed 1 --threads 1 --timescale 1ns/1ps "${defines[@]}" \
        "${macros[@]}" "${rtl[@]}" "${bench[@]}" $args "+period_ns=$period" > "$log" 2> "${log%.log}.err"
    rc=$?
    if [ $rc -eq 0 ] && ! grep -q 'BENCH FAIL\|ERROR\|%Error' "$log" && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
        printf 'pass  %-62s %5.1f s\n' "$name" "$(awk "BEGIN { print $EPOCHREALTIME - $start }")"
    else
        printf 'FAIL  %-62s exit %s  (%s)\n' "$name" "$rc" "$log"
        grep -m 5 'ERROR\|%Error\|BENCH FAIL' "$log" | sed 's/^/        /'
        tail -3 "${log%.log}.err" | sed 's/^/        /'
    fi
}
export -f one_run
export out top
export macros_list="${macros[*]}" rtl_list="${rtl[*]}" bench_list="${bench[*]}"

start=$SECONDS
for build in whitebox plain; do
    for period in "${periods[@]}"; do
        for args in "${runs[@]}"; do
            printf '%s\t%s\t%s\n' "$build" "$period" "$args"
        done
    done
done > "$out/runs.tsv"

# the arrays are passed to the workers as words, since bash exports no arrays
xargs -d '\n' -P "$jobs" -I{} bash -c '
    IFS=$'"'"'\t'"'"' read -r build period args <<< "$1"
    read -r -a macros <<< "$macros_list"
    read -r -a rtl <<< "$rtl_list"
    read -r -a bench <<< "$bench_list"
    one_run "$build" "$period" "$args"' _ {} < "$out/runs.tsv"
# the results in the order of the runs
for result in "$out"/result.*.txt; do
    cat "$result"
done > "$out/summary.txt"
cat "$out/summary.txt"
total=$(wc -l < "$out/runs.tsv")
passed=$(grep -c '^pass ' "$out/summary.txt")
echo "bench-sim: $design, bench $top, $passed of $total runs passed in $((SECONDS - start)) s, $(poppy --version 2>&1 | head -1)"
[ "$passed" -eq "$total" ]
