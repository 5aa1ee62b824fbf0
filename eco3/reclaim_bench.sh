#!/bin/bash
# Builds and runs the release 1.5 bench (btb_clear_tb of the patched copy) on
# the RTL of a design description, at a given REGION_ENTRIES.
set -uo pipefail
cd "$(dirname "$0")/.."
if [ $# -lt 5 ]; then
    echo "usage: $0 build OUT DESIGN_JSON whitebox|plain ENTRIES [JOBS]" >&2
    echo "       $0 run OUT JOBS \"PERIODS\" -- \"+run\" ..." >&2
    exit 1
fi
step=$1
out=$2

if [ "$step" = build ]; then
    design=$3
    mode=$4
    entries=$5
    jobs=${6:-4}
    read -r -a rtl <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")"
    bench=(build/eco3/src/model/btb_model.sv build/eco3/src/tb/btb_clear_tb.sv)
    macros=(tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_L.v)
    case $mode in
        whitebox) defines=(-DBTB_WHITEBOX) ;;
        plain) defines=() ;;
        *) echo "unknown build $mode"; exit 1 ;;
    esac
    case $entries in
        48|64|80) defines+=("-DBENCH_REGION_ENTRIES=$entries") ;;
        *) echo "REGION_ENTRIES $entries is not one of 48, 64 and 80"; exit 1 ;;
    esac
    for file in "${rtl[@]}" "${bench[@]}" "${macros[@]}"; do
        [ -f "$file" ] || { echo "$out: missing source $file"; exit 1; }
    done

    # The build is reused while the sums of its sources and options match, so
    # that a fault planted and removed again is never taken for the clean build.
    mkdir -p "$out"
    sources=$(echo "$mode ${defines[*]}"; sha256sum "${macros[@]}" "${rtl[@]}" "${bench[@]}")
    if [ -x "$out/obj/bench" ] && [ "$(cat "$out/sources" 2>/dev/null)" = "$sources" ]; then
        echo "$out: build is current"
        exit 0
    fi
    rm -f "$out/obj/bench" "$out/sources"
    start=$SECONDS
    if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
            -Wno-TIMESCALEMOD -Wno-ZERODLY "${defines[@]}" \
            --x-initial unique --x-assign unique --cc --main --exe --build -j "$jobs" \
            --output-split 4000 --output-split-cfuncs 300 --MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
            --Mdir "$out/obj" --prefix Vbench --top-module btb_clear_tb -o bench -Imodel -Itb -Irtl \
            "${macros[@]}" "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
        tail -30 "$out/build.log"
        echo "$out: the bench did not build (see $out/build.log)"
        exit 1
    fi
    echo "$sources" > "$out/sources"
    echo "$out: built in $((SECONDS - start)) s"
    exit 0
fi

[ "$step" = run ] || { echo "unknown step $step"; exit 1; }
jobs=$3
read -r -a periods <<< "$4"
shift 4
[ "${1:-}" = "--" ] && shift
[ -x "$out/obj/bench" ] || { echo "$out: no bench built"; exit 1; }
[ $# -gt 0 ] && [ ${#periods[@]} -gt 0 ] || { echo "$out: no runs given"; exit 1; }

run_name() {
    echo "$(echo "$2" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9.,=+-]/_/g'),period_ns=$1"
}

# A run passes when it exits 0, prints no error and ends with BENCH PASS.
one_run() {
    local out=$1 period=$2 args=$3 name log rc
    name=$(run_name "$period" "$args")
    log="$out/run.$name.log"
    # shellcheck disable=SC2086
    "$out/obj/bench" $args "+period_ns=$period" > "$log" 2>&1
    rc=$?
    {
        if [ $rc -eq 0 ] && ! grep -q 'BENCH FAIL\|%Error' "$log" &&
                [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ]; then
            echo "pass  $name"
        else
            echo "FAIL  $name  ($log)"
            grep -a -m 5 '^ERROR\|%Error' "$log" | sed 's/^/        /'
        fi
        grep -a '^reclaim_stream: [0-9]\|^clear_stall cases' "$log" | sed 's/^/        /'
    } > "$out/result.$name.txt"
}
export -f run_name one_run

rm -f "$out"/result.*.txt
for period in "${periods[@]}"; do
    for args in "$@"; do
        echo "$period $args"
    done
done | xargs -d '\n' -P "$jobs" -I{} bash -c 'read -r period args <<< "$1"; one_run "$2" "$period" "$args"' _ {} "$out"

failed=0
total=0
for period in "${periods[@]}"; do
    for args in "$@"; do
        result="$out/result.$(run_name "$period" "$args").txt"
        total=$((total + 1))
        if [ -f "$result" ]; then
            sed "s|^|$out: |" "$result"
            grep -q '^pass' "$result" || failed=$((failed + 1))
        else
            echo "$out: FAIL  $period $args: no result"
            failed=$((failed + 1))
        fi
    done
done
echo "$out: $((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
