#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/bench-edges}
jobs=${2:-4}
source=build/eco2/src/tb/btb_clear_tb.sv
model=build/eco2/src/model/btb_model.sv
design=eco2/design.json
for file in "$source" "$model" "$design"; do
    [ -f "$file" ] || { echo "bench-edges: missing $file (make eco2-src makes it)"; exit 1; }
done
mkdir -p "$out"

# A copy of release 1.3's bench in which the clock generator counts its
# toggles and one more process counts every change of clk that it sees. The
# bench is otherwise unchanged; the copy's runs are measured, not judged.
python3 - "$source" "$out/btb_clear_tb.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
generator = "    forever #(half) clk = ~clk;\n"
declaration = "  logic clk = 0;\n"
if text.count(generator) != 1 or text.count(declaration) != 1 or not text.rstrip().endswith("endmodule"):
    sys.exit("bench-edges: the bench's clock generator or its end is not where this script expects it")
text = text.replace(generator,
    "    forever begin\n      #(half);\n      clk = ~clk;\n      if ($realtime > 0.1)\n        edges_made++;\n    end\n")
text = text.replace(declaration, declaration + "  int   edges_made = 0;\n  int   edges_seen = 0;\n")
monitor = """
  always @(clk)
    if ($realtime > 0.1)
      edges_seen++;

  final
    $display("EDGES %0d made, %0d seen", edges_made, edges_seen);

endmodule
"""
text = text.rstrip()[:-len("endmodule")] + monitor.lstrip("\n")
open(sys.argv[2], "w").write(text)
PY
[ $? -eq 0 ] || exit 1

read -r -a rtl <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")"
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
runs+=("+test=clear_stall +ring_ns=10.0" "+test=clear_stall +ring_ns=10.05" "+test=clear +ring_ns=10.05" "+test=ring +ring_ns=10.05")
files=(tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_L.v "${rtl[@]}" "$model" "$out/btb_clear_tb.sv")

if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --cc --main --exe --build -j "$jobs" \
        --output-split 4000 --output-split-cfuncs 300 --MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        --Mdir "$out/obj" --prefix Vbench --top-module btb_clear_tb -o bench "${files[@]}" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "bench-edges: the copy did not build in Verilator"
    exit 1
fi

# one line a run and simulator: edges made, seen and missed, and the run's verdict
measure() {
    local simulator=$1 period=$2 args=$3 log counts verdict
    log="$out/$simulator.$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9.,=+-]/_/g'),period_ns=$period.log"
    if [ "$simulator" = verilator ]; then
        # shellcheck disable=SC2086
        "$out/obj/bench" $args "+period_ns=$period" > "$log" 2>&1
    else
        # shellcheck disable=SC2086
        poppy sim --top btb_clear_tb --seed 1 --threads 1 --timescale 1ns/1ps "${files[@]}" \
            $args "+period_ns=$period" > "$log" 2> /dev/null
    fi
    counts=$(sed -n 's/^EDGES \([0-9]*\) made, \([0-9]*\) seen$/\1 \2/p' "$log")
    verdict=$(grep -m 1 -o 'BENCH PASS\|BENCH FAIL' "$log")
    if [ -z "$counts" ]; then
        # a run stopped by $stop has no final block, and so no counts
        printf '%-10s %-6s %-52s %8s %8s %7s  %s\n' "$simulator" "$period" "$args" - - - "${verdict:-no verdict}, no counts"
        return
    fi
    read -r made seen <<< "$counts"
    printf '%-10s %-6s %-52s %8d %8d %7d  %s\n' "$simulator" "$period" "$args" "$made" "$seen" $((made - seen)) "${verdict:-no verdict}"
}

printf '%-10s %-6s %-52s %8s %8s %7s  %s\n' simulator period run made seen missed verdict
for simulator in verilator poppy; do
    for period in 1.111 1.0; do
        for args in "${runs[@]}"; do
            measure "$simulator" "$period" "$args"
        done
    done
done | tee "$out/edges.txt"
