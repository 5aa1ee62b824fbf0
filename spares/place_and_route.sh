#!/bin/bash
# Spares placed and their tie nets routed, in rounds: a spare with a pin that
# the held wiring shuts in has its site barred, and the groups are placed again.
set -euo pipefail
layout_dir=$1
rounds=${SPARE_ROUNDS:-30}
stage_dir=$layout_dir/spares
mkdir -p "$stage_dir"
blocked=$stage_dir/blocked.txt
: > "$blocked"

for round in $(seq 1 "$rounds"); do
    SPARE_BLOCKED=$blocked $PNR_RUN -log "$stage_dir/place.$round.log" spares/place.tcl
    if $PNR_RUN -log "$stage_dir/ties.$round.log" spares/route_ties.tcl; then
        echo "spares: tie nets routed in round $round, $(wc -l < "$blocked") sites barred"
        cp "$stage_dir/place.$round.log" "$stage_dir/place.log"
        cp "$stage_dir/ties.$round.log" "$stage_dir/ties.log"
        exit 0
    fi
    barred=$(python3 spares/bar_sites.py "$layout_dir/reports/spare_map.csv" "$stage_dir/ties.$round.log" \
        "$layout_dir/reports/tie_route_drc.rpt" 2>/dev/null | tee -a "$blocked" | awk '{print $5}' | xargs)
    if [ -z "$barred" ]; then
        echo "spares: round $round failed with no spare to move" >&2
        tail -5 "$stage_dir/ties.$round.log" >&2
        exit 1
    fi
    echo "spares: round $round, $(wc -w <<< "$barred") spares moved: $barred"
done
echo "spares: tie nets not routed after $rounds rounds" >&2
exit 1
