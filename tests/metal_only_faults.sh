#!/bin/bash
# The metal-only check on planted copies of a change list and a GDS layer
# comparison: one with a cell added, one with a base layer that differs. Each
# must fail. Usage: tests/metal_only_faults.sh CHANGES.txt GDS_LAYERS.txt
set -uo pipefail
cd "$(dirname "$0")/.."
[ $# -eq 2 ] || { echo "usage: $0 CHANGES.txt GDS_LAYERS.txt" >&2; exit 1; }
work=build/metal-only-faults
rm -rf "$work"
mkdir -p "$work"
failed=0

sed 's/^# cells added 0,/# cells added 1,/' "$1" > "$work/changes.added.txt"
sed 's/^layers whose geometry differs: /layers whose geometry differs: 11\/0 Active drawing, /' "$2" > "$work/layers.base.txt"
cmp -s "$1" "$work/changes.added.txt" && { echo "FAIL  the cell fault could not be planted"; failed=1; }
cmp -s "$2" "$work/layers.base.txt" && { echo "FAIL  the layer fault could not be planted"; failed=1; }

for fault in "added:$work/changes.added.txt:$2" "base:$1:$work/layers.base.txt"; do
    IFS=: read -r name changes layers <<< "$fault"
    if python3 flow/check_metal_only.py "$changes" "$layers" > "$work/$name.log" 2>&1; then
        echo "FAIL  $name: the metal-only check passed"
        failed=1
    else
        echo "pass  $name: $(grep -m 1 '^FAIL' "$work/$name.log")"
    fi
done
exit $failed
