#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
if [ $# -ne 2 ]; then
    echo "usage: $0 OUT poppy|verilator" >&2
    exit 1
fi
out=$1
simulator=$2
bench=tools/sim_edges/edge_count_tb.sv
mkdir -p "$out"

# half period of the core clock and period of the slow clock, in ns: the
# drifting ring clock at 1.0 ns, the released ring clock at 1.111 ns (whose
# half period the simulators round to 556 ps), and the released one at 1.0 ns
cases=("0.5 10.05" "0.5555 10.0" "0.5 10.0")

case $simulator in
    poppy)
        run() { poppy sim "$bench" --top edge_count_tb --seed 1 --threads 1 "$@"; }
        version=$(poppy --version 2>&1 | head -1)
        ;;
    verilator)
        if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --binary -j 2 \
                --top-module edge_count_tb --Mdir "$out/obj" -o edges "$bench" > "$out/build.log" 2>&1; then
            tail -20 "$out/build.log"
            echo "sim-edges: the test did not build in $simulator"
            exit 1
        fi
        run() { "$out/obj/edges" "$@"; }
        version=$(verilator --version 2>&1 | head -1)
        ;;
    *)
        echo "sim-edges: unknown simulator $simulator" >&2
        exit 1
        ;;
esac

failed=0
for case in "${cases[@]}"; do
    read -r half slow <<< "$case"
    log="$out/$simulator.half_$half.slow_$slow.log"
    run "+half_ns=$half" "+slow_ns=$slow" > "$log" 2>&1
    rc=$?
    counts=$(grep -m 1 '^edges: ' "$log")
    if [ $rc -eq 0 ] && grep -q '^EDGES PASS$' "$log"; then
        echo "pass  $simulator: ${counts#edges: }"
    elif grep -q '^EDGES FAIL' "$log"; then
        echo "FAIL  $simulator: ${counts#edges: }"
        grep '^EDGES FAIL' "$log" | sed 's/^/        /'
        failed=1
    else
        echo "FAIL  $simulator, half period $half ns, slow clock $slow ns: no verdict (exit $rc, see $log)"
        failed=1
    fi
done
echo "sim-edges: $version, $([ $failed -eq 0 ] && echo 'every clock edge seen' || echo 'clock edges missed')"
exit $failed
