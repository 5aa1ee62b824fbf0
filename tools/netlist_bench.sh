#!/bin/bash
# Runs of release 1.5's bench (btb_clear_tb) on a gate-level netlist in the
# project's simulator, plain build, with the kit's RVT cell models (LVT and
# SLVT cells as their RVT twins) and the memory models.
# Usage: tools/netlist_bench.sh OUT NETLIST "PERIODS" -- "+run" ...
set -uo pipefail
cd "$(dirname "$0")/.."
if [ $# -lt 4 ]; then
    echo "usage: $0 OUT NETLIST \"PERIODS\" -- \"+run\" ..." >&2
    exit 1
fi
out=$1
netlist=$2
read -r -a periods <<< "$3"
shift 3
[ "${1:-}" = "--" ] && shift
[ $# -gt 0 ] && [ ${#periods[@]} -gt 0 ] || { echo "netlist-bench: no runs given"; exit 1; }
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
bench=(build/eco3/src/model/btb_model.sv build/eco3/src/tb/btb_clear_tb.sv)
for file in "$netlist" "${bench[@]}" tb/cells/ICGx1_ASAP7_75t_L.v tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v; do
    [ -f "$file" ] || { echo "netlist-bench: missing source $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
python3 tb/cell_twins.py "$netlist" $models/asap7sc7p5t_*_RVT_*.v $models/empty.v \
    --own tb/cells/ICGx1_ASAP7_75t_L.v > "$out/cell_twins.v" || { echo "netlist-bench: twins not written"; exit 1; }

# A run passes when the simulator exits 0, the log has no BENCH FAIL, ERROR or
# %Error, and its last line is BENCH PASS.
failed=0
total=0
for period in "${periods[@]}"; do
    for args in "$@"; do
        total=$((total + 1))
        name="$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9.,=+-]/_/g'),period_ns=$period"
        log="$out/run.$name.log"
        # shellcheck disable=SC2086
        ${SIM_RUN:-poppy sim} --top btb_clear_tb --seed 1 --threads 4 -nospecify --timescale 1ns/1ps \
            $models/asap7sc7p5t_*_RVT_*.v $models/empty.v "$out/cell_twins.v" tb/cells/ICGx1_ASAP7_75t_L.v \
            tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v "$netlist" "${bench[@]}" \
            $args "+period_ns=$period" > "$log" 2> "${log%.log}.err"
        rc=$?
        if [ $rc -eq 0 ] && ! grep -q 'BENCH FAIL\|ERROR\|%Error' "$log" && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
            echo "pass  $netlist $name"
        else
            echo "FAIL  $netlist $name  exit $rc  ($log)"
            grep -m 3 'ERROR\|%Error\|BENCH FAIL' "$log" | sed 's/^/        /'
            failed=$((failed + 1))
        fi
        grep -a '^reclaim_stream: [0-9]* branches\|^clear_stall cases' "$log" | sed 's/^/        /'
    done
done
echo "netlist-bench: $netlist, $((total - failed)) of $total runs passed"
[ "$failed" -eq 0 ]
