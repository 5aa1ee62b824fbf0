#!/bin/bash
# Builds the testbench of design.json in Verilator with the design at one
# REGION_ENTRIES value and the bench's white-box checks on, then runs every run
# of the bench and any extra runs given, and fails if any run fails.
#
#   tools/bench.sh OUT REGION_ENTRIES [JOBS] [-- "+extra run" ...]
#
# DESIGN_JSON names another design description, such as the ECO's patched copy.
#
# A run passes, as in sign-off, when it exits 0, prints no BENCH FAIL and no
# %Error, and its last line is BENCH PASS. Logs are OUT/run.NAME.log.
set -uo pipefail
cd "$(dirname "$0")/.."
out=$1
entries=$2
jobs=${3:-4}
shift 3 2>/dev/null || shift $#
[ "${1:-}" = "--" ] && shift
extra=("$@")

mkdir -p "$out"
design=${DESIGN_JSON:-design.json}
read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["files"]))')"
read -r -a bench <<< "$(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["bench"]["files"]))')"
period=$(python3 -c 'import json; print("%g" % json.load(open("'"$design"'"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["bench"]["plusargs"]))')
runs+=("${extra[@]}")

start=$SECONDS
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DBENCH_REGION_ENTRIES="$entries" -DBTB_WHITEBOX \
        --x-initial unique --x-assign unique --cc --main --exe --build -j "$jobs" \
        --output-split 4000 --output-split-cfuncs 300 --MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        --Mdir "$out/obj" --prefix Vbench --top-module btb_tb -o bench -Imodel -Itb -Irtl \
        tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_L.v \
        "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    echo "REGION_ENTRIES=$entries: the bench did not build (see $out/build.log)"
    exit 1
fi
echo "REGION_ENTRIES=$entries: built in $((SECONDS - start)) s"

one_run() {
    local out=$1 period=$2 args=$3 name log t0 rc
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9.,=+-]/_/g')
    log="$out/run.$name.log"
    t0=$EPOCHREALTIME
    # shellcheck disable=SC2086
    "$out/obj/bench" $args "+period_ns=$period" > "$log" 2>&1
    rc=$?
    local seconds cpu
    seconds=$(awk "BEGIN { print $EPOCHREALTIME - $t0 }")
    # Verilator's own closing lines start with '- '; the processor time is read from them
    cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
    [ -n "$cpu" ] && seconds=$cpu
    if [ $rc -eq 0 ] && ! grep -q 'BENCH FAIL\|%Error' "$log" && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ]; then
        printf 'pass  %-55s %6.1f s\n' "$name" "$seconds"
    else
        printf 'FAIL  %-55s %6.1f s  (%s)\n' "$name" "$seconds" "$log"
        grep -m 5 'ERROR\|%Error' "$log" | sed 's/^/        /'
    fi
}
export -f one_run

printf '%s\n' "${runs[@]}" | xargs -d '\n' -P "$jobs" -I{} bash -c 'one_run "$@"' _ "$out" "$period" {} > "$out/summary.txt"
sort -k2 "$out/summary.txt" | sed "s/^/REGION_ENTRIES=$entries: /"
failed=$(grep -c '^FAIL' "$out/summary.txt")
total=$(grep -c '^pass\|^FAIL' "$out/summary.txt")
echo "REGION_ENTRIES=$entries: $((total - failed)) passed, $failed failed"
[ "$total" -eq "${#runs[@]}" ] && [ "$failed" -eq 0 ]
