#!/bin/sh
# four-state run after reset: every control output of btb must be known
set -eu
cd "$(dirname "$0")/.."
out=${XPROP_OUT:-build/btb/xprop}
design=${DESIGN_JSON:-design.json}
bench=${XPROP_BENCH:-tb/btb_xprop_tb.sv}
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["files"]))')
poppy sim --top btb_xprop_tb --seed 1 --threads 4 \
    $rtl tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_L.v \
    "$bench" > "$out/run.log" 2>&1 || { tail -20 "$out/run.log"; echo "xprop: simulator run failed"; exit 1; }
tail -3 "$out/run.log"
grep -q '^XPROP PASS$' "$out/run.log" || { echo "xprop: no pass line"; exit 1; }
