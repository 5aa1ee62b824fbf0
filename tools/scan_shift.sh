#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
netlist=${1:-build/btb/final/btb.v}
layout=${2:-build/btb/final/btb.def}
out=${3:-build/btb/scan_shift}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/run.log"

python3 flow/scan_chains.py "$layout" --out "$out/chains.txt" || { echo "scan shift: chains not traced"; exit 1; }

# LVT and SLVT cells run as their RVT twins, since the kit models only RVT
python3 tb/cell_twins.py "$netlist" $models/asap7sc7p5t_*_RVT_*.v $models/empty.v \
    --own tb/cells/ICGx1_ASAP7_75t_L.v > "$out/cell_twins.v"

${SIM_RUN:-poppy sim} --top scan_shift_tb --seed 1 --threads 4 -nospecify \
    $models/asap7sc7p5t_*_RVT_*.v $models/empty.v "$out/cell_twins.v" tb/cells/ICGx1_ASAP7_75t_L.v \
    tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v "$netlist" tb/scan_shift_tb.sv \
    +chains="$out/chains.txt" > "$out/run.log" 2>&1 || { tail -25 "$out/run.log"; echo "scan shift: simulator run failed"; exit 1; }
grep '^chain' "$out/run.log"
grep -q '^SCAN SHIFT PASS$' "$out/run.log" || { echo "scan shift: no pass line"; exit 1; }
echo "scan shift: pass"
